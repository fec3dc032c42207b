=======================
cibch_tx interface
=======================

The encoder takes one 706-bit payload word per ``clk`` cycle on a valid/ready port and sends one
768-bit row per accepted word on the row port. Software reaches a small register bank through a
32-bit AHB-Lite slave on ``hclk``. The two clocks are asynchronous. This document gives what is
seen at every port and register. The code that fills the rows is defined in the specification,
section Code.

In this document an edge is a rising edge of the clock named. A transfer on the payload port
happens at an edge at which ``pl_valid`` and ``pl_ready`` are both 1, and the word is then called
accepted. The core is in reset at an edge at which its synchronized reset is asserted, so its
flops take their reset values at that edge.

Error insertion and the row register behave alike in releases 1.0 to 1.3 and in the spare-cell
revisions of release 1.4, ``cibch_tx_1_4`` and ``cibch_tx_eco_1_4``. The metal-only revisions
``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal`` differ in two places. An error insertion
waits for the next row that starts an interleaver period (section Error insertion in the
metal-only revisions), and ``row_data`` is not loaded at the first edge of a core reset (section
Row interface).
The rectangular derivative ``cibch_tx_rect`` of release 1.5 behaves as the metal-only revisions,
and what this document says of them holds for it (section Rectangular derivative).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 ns, or 0.833 ns in release 1.3.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Read only by the core reset synchronizer.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, deasserted synchronously to ``hclk`` as AMBA requires. Used
       directly as a synchronous reset.
   * - ``pl_data``
     - in
     - 706
     - ``clk``
     - Payload word. Bits 352 to 0 go to lane 0 and bits 705 to 353 to lane 1.
   * - ``pl_valid``
     - in
     - 1
     - ``clk``
     - ``pl_data`` holds a word.
   * - ``pl_ready``
     - out
     - 1
     - ``clk``
     - Registered. The block accepts a word at the next edge.
   * - ``row_data``
     - out
     - 768
     - ``clk``
     - Registered. Lane 0 half in bits 383 to 0, lane 1 half in bits 767 to 384.
   * - ``row_valid``
     - out
     - 1
     - ``clk``
     - Registered. ``row_data`` holds a new row in this cycle.
   * - ``row_period_start``
     - out
     - 1
     - ``clk``
     - Registered. The row is the first of a 256-row interleaver period.
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select from the interconnect's decoder.
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - Byte address within the 4 kB window.
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type. Bit 1 set (NONSEQ or SEQ) starts a transfer.
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write.
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Must be ``3'b010`` (word).
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, valid in the data phase.
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Bus ready. The previous data phase ends at this edge.
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready. Low inserts a wait state or marks the first ERROR cycle.
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR.
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data. Zero except in the last cycle of a read that ends OKAY.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in the functional mode, 1 in scan shift. Drives every clock gate's SE pin.
   * - ``scan_in``
     - in
     - 12
     - ``clk``, ``hclk``
     - Scan chain inputs. Unread in the RTL and connected when the chains are stitched.
   * - ``scan_out``
     - out
     - 12
     - ``clk``, ``hclk``
     - Scan chain outputs. Tied to 0 in the RTL and rewired when the chains are stitched.

The parameter ``PARITY_STAGES`` (2 or 3, default 3) sets the depth of the parity pipeline and
changes only the row latency. The block is built with 3.

At power-up both resets must be asserted together, with both clocks running, for at least 7
``clk`` cycles plus 3 ``hclk`` cycles (100 ns with both clocks at 10 ns). ``pl_ready``,
``row_valid``, ``row_period_start``, ``hreadyout``, ``hresp`` and ``hrdata`` are then defined,
and so is every later core-bound access. Release 1.0 needs four cycles of each clock.

Payload interface
=================

A word is accepted at every edge at which ``pl_valid`` and ``pl_ready`` are both 1. The block
places no other rule on ``pl_valid``, and ``pl_data`` is sampled only at an accepting edge. The
framer may hold or change a word that was not accepted. Words are accepted back to back, one per
cycle, and every accepted word produces exactly one row, in order.

``pl_ready`` is a register output. It is 0 while the core is in reset and while the HOLD bit of
the CTRL register, synchronized into ``clk``, is 1. It is 1 at every other time, so with HOLD at
0 and no core reset the block accepts a word at every edge at which ``pl_valid`` is 1.

Hold
----

A write that sets or clears CTRL.HOLD changes ``pl_ready`` at the third or fourth ``clk`` edge
after the ``hclk`` edge that ends the write's data phase (two synchronizer stages and the
``pl_ready`` register). A HOLD value that lasts less than a ``clk`` period may not reach
``pl_ready`` at all. Words offered until then are accepted as usual. A word offered while
``pl_ready`` is 0 is not taken and no word is lost or duplicated, because every transfer is
decided by the registered ``pl_ready`` seen at the edge. Rows of words accepted before the hold
still leave with the normal latency. The hold synchronizer takes no core reset, so a core
reset alone keeps the hold.

Core reset
----------

``rst_n`` is sampled by a three-stage synchronizer without a reset of its own, and the core is
in reset while the third stage holds 0. ``pl_ready`` is computed from the second stage, so it
falls one edge before the core enters reset and rises at the last edge of the reset. The table
gives the edges when edge k is the first ``clk`` edge whose first stage captures ``rst_n`` low
and edge j is the first whose first stage captures it high again. Because ``rst_n`` is
asynchronous, a change close to an edge can be captured one edge later.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Edge
     - Core in reset at the edge
     - ``pl_ready`` seen at the edge
     - Outcome
   * - k + 1
     - no
     - 1
     - A word can be accepted.
   * - k + 2
     - no
     - 1
     - A word can be accepted. It is dropped by the reset.
   * - k + 3
     - yes
     - 0
     - First reset edge. No word is accepted.
   * - j + 2
     - yes
     - 0
     - Last reset edge. ``pl_ready`` becomes 1 at this edge.
   * - j + 3
     - no
     - 1
     - A word is accepted. It is row 0 after the reset.

A reset pulse captured at one edge only (j = k + 1) puts the core in reset at edge k + 3 alone,
and a word is accepted again at edge k + 4. With HOLD at 1, ``pl_ready`` stays 0 after the
reset until HOLD is cleared.

A core reset drops every word in the pipeline. Words accepted at the ``PARITY_STAGES`` + 1 edges
before the first reset edge (four as built) produce no row. ``row_valid`` is 0 from the first
reset edge on. Rows sent before that edge are complete.

Row interface
=============

A word accepted at edge n is in the row register from edge n + 3 when ``PARITY_STAGES`` is 2
and from edge n + 4 when it is 3, and ``row_valid`` is 1 in the cycle that follows that edge.
The pipeline after the pin register never stalls, so the rows repeat the gaps of the accepted
words exactly. The specification's limit on this latency is 7 cycles.

Only rows with ``row_valid`` = 1 carry data, and ``row_period_start`` is 0 while ``row_valid``
is 0. Between rows ``row_data`` keeps the last row sent, and it holds through a core reset,
because the row register has no reset. From power-up until the first row, ``row_data`` is
unknown.

In releases 1.0 to 1.3 and the spare-cell revisions the row register's clock gate has no reset
term, and there is one exception. At the first edge of a core reset a row that has reached the
last stage is still loaded into ``row_data``, with any waiting insertion applied, while
``row_valid`` stays 0. In
``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal`` the gate is closed while the core is in
reset, so ``row_data`` changes only with a row that is sent (``row_valid`` = 1) and keeps the last
row sent through every core reset.

``row_period_start`` is 1 on the row whose row counter value is 0. The row counter counts
accepted rows modulo 256 and is cleared by a core reset, so the marker is on the first row after
every core reset and on every 256th row after it. A fabric reset does not move it.

Row layout
----------

The lane l half is ``row_data[384*l + 383 : 384*l]`` and its group g is bits 64g + 63 to 64g of
the half. Lane payload bit k is ``pl_data[353*l + k]``. Payload fills the positions that carry
no parity in ascending order, and p[0] to p[30] are the parity bits defined in the
specification, section Code.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 30 30

   * - Group
     - Lane 0 bits
     - Lane 1 bits
     - Payload (group bits, lane payload bits)
     - Parity (group bits, parity bits)
   * - 0
     - 63:0
     - 447:384
     - 0 to 57, k = 0 to 57
     - 58 to 63, p[0] to p[5]
   * - 1
     - 127:64
     - 511:448
     - 0 to 58, k = 58 to 116
     - 59 to 63, p[6] to p[10]
   * - 2
     - 191:128
     - 575:512
     - 0 to 58, k = 117 to 175
     - 59 to 63, p[11] to p[15]
   * - 3
     - 255:192
     - 639:576
     - 0 to 58, k = 176 to 234
     - 59 to 63, p[16] to p[20]
   * - 4
     - 319:256
     - 703:640
     - 0 to 58, k = 235 to 293
     - 59 to 63, p[21] to p[25]
   * - 5
     - 383:320
     - 767:704
     - 0 to 58, k = 294 to 352
     - 59 to 63, p[26] to p[30]

The lowest parity bit of a group is at its lowest parity position, so p[0] is row bit 58 and
p[30], the extension bit, is bit 63 of group 5 (row bit 383 in lane 0 and 767 in lane 1).

Register map
============

Registers are 32 bits wide at word addresses in ``haddr[11:0]``. Bits not listed read 0 and are
ignored on a write. A register keeps its value when an access to it ends with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 9 12 16 10 14 39

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x43425458
     - Block identifier ("CBTX").
   * - 0x004
     - CTRL
     - [0] HOLD
     - RW
     - 0
     - 1 holds ``pl_ready`` low. A read right after a write returns the value written.
   * - 0x008
     - STATUS
     - [0] CORE_RESET
     - RO
     - follows the core
     - The core reset flag, synchronized into ``hclk``. A read returns the flags as synchronized
       at its address phase.
   * - 0x008
     - STATUS
     - [1] ERR_PENDING
     - RO
     - 0
     - An error insertion waits in the core, synchronized into ``hclk``. A read returns the flags
       as synchronized at its address phase.
   * - 0x00C
     - ERRINJ
     - [9:0] POSITION
     - RW, write core-bound
     - 0
     - A write requests the inversion of ``row_data[POSITION]`` in one row. A read returns the
       position of the last write that ended with OKAY.
   * - 0x010
     - ROWCOUNT
     - [31:0]
     - RO, core-bound
     - 0 after a core reset
     - Rows sent since the last core reset, wrapping at 2^32.

The reset column gives the value after ``hresetn`` for fabric registers. STATUS and ROWCOUNT
follow the core. ERRINJ.POSITION and CTRL.HOLD return to 0 only with a fabric reset.

Transfers
---------

A transfer is taken at an ``hclk`` edge at which ``hsel``, ``hready`` and ``htrans[1]`` are all
1. IDLE and BUSY transfers, and cycles with ``hsel`` at 0, get a zero-wait OKAY and change
nothing. A transfer ends with ERROR and changes nothing in these cases:

* ``haddr`` is not one of the five register addresses,
* ``hsize`` is not ``3'b010``,
* ``haddr[1:0]`` is not 0,
* a write to ID, STATUS or ROWCOUNT,
* a write to ERRINJ with ``hwdata`` above 767 (nothing is sent to the core),
* a core-bound access while the fabric sees the core reset flag set (STATUS.CORE_RESET reads 1),
  or sees it become set while the access waits.

An ERROR response takes two cycles, the first with ``hreadyout`` 0 and ``hresp`` 1 and the
second with ``hreadyout`` 1 and ``hresp`` 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Data phase
   * - ID, CTRL, STATUS or ERRINJ read, CTRL write
     - One cycle, OKAY, no wait state. A write takes effect at the edge that ends the data phase.
   * - Error found from the address phase
     - The two ERROR cycles, no wait state.
   * - ERRINJ write above 767
     - One wait state (``hresp`` 0), in which ``hwdata`` is checked, then the two ERROR cycles.
       Three cycles in all. While STATUS.CORE_RESET reads 1 at the address phase, the write is
       refused from the address phase instead, with the two ERROR cycles and no wait state.
   * - Core-bound access, no earlier handshake closing
     - Wait states, then one OKAY cycle. At most 6 cycles plus 4 ``clk`` periods, 5 to 7
       cycles at the specified clocks.
   * - Core-bound access right after another one
     - Waits first for the earlier handshake to close. At most 8 cycles plus 8 ``clk``
       periods, 11 cycles at the specified clocks.
   * - Core-bound access right after a fabric reset
     - Waits first for the fabric reset flag's handshake, or after an absorbed fabric reset
       (section Core-bound accesses) for the last flag's return to fall. At most 12 cycles plus
       13 ``clk`` periods, 17 cycles at the specified clocks.
   * - Core-bound access when the core enters reset
     - See the section Core-bound accesses.

The cycles of a core-bound access are counted from the address phase to the edge that ends the
data phase. They include two synchronizers in each direction, so the count depends on the phase
of the two clocks, and a testbench must accept any count within the range. The bounds hold for
``clk`` from 0.833 to 10 ns against ``hclk`` from 2.5 to 10 ns, either one the faster, and with
any synchronizer resolving a change a cycle late. The lower bound on ``clk`` is 1.0 ns in
releases 1.1 and 1.2. The specification gives each bound with its derivation and the counts at
other clock pairs (section Core-bound handshake).

The counts above are for ``clk`` at 1.0 ns against ``hclk`` at 2.5 ns. At the clocks of
release 1.3, ``clk`` at 0.833 ns against ``hclk`` at 2.5 ns, the same bounds give 5 to 7
cycles without an earlier handshake, 10 cycles right after another access and 16 right after a
fabric reset. Every other bound and wait of this document is given in cycles of the two clocks
and holds at those clocks as well.

Core-bound accesses
-------------------

An ERRINJ write and a ROWCOUNT read need the core. The fabric loads the request's held data (the
position for a write) and raises a request. The core takes the request at a ``clk`` edge, acts on
it and raises an acknowledge. When the fabric sees the acknowledge, it ends the data phase with
OKAY (a read returns the snapshot in ``hrdata``) and drops the request. The core then drops the
acknowledge. The fabric starts no other core-bound access until it sees the acknowledge low.
After a fabric reset it first waits for the core to return its reset flag and for that return to
fall, and it holds a new access in wait states until then. From release 1.6, a fabric reset that
comes while the return of the previous flag is still up is absorbed: it raises no new flag, and
the access waits only for that return to fall.

A core-bound access whose address phase falls while STATUS.CORE_RESET reads 1 ends with ERROR
and sends nothing to the core. The flag stays visible to the fabric for a few cycles after the
core has left reset, so right after a core reset an access may end with OKAY, and be carried
out, or with ERROR, and not be. The order of the two is free. A core reset that follows the fall
of an earlier one's flag closely is held back until that flag's return has fallen, so
STATUS.CORE_RESET can read 0 for a few cycles while such a reset waits, and so can a reset that
finds the acknowledge of a request that the core has just taken. A STATUS read whose address
phase comes at least 8 ``hclk`` cycles plus 5 ``clk`` cycles after the last ``clk`` edge at which
the core was in reset shows every such flag. If it returns CORE_RESET = 0, every legal
core-bound access after it ends with OKAY until the core is reset again.

If the core enters reset while a core-bound access waits, the access ends with OKAY if the core
took the request before the reset, and with ERROR otherwise. The core can still take a request at
the first edge at which it is in reset, while its flag is not yet set. That access ends with OKAY
or with ERROR, whichever of the acknowledge and the core reset flag the fabric sees first, and in
both cases the reset drops what the request set, so a ROWCOUNT read that ends with OKAY returns
the count from before the reset. In every case the access ends within 10
``hclk`` cycles plus 3 ``clk`` cycles after the first ``clk`` edge at which the core is in reset
(12 ``hclk`` cycles at 1.0 ns against 2.5 ns, and 11 at release 1.3's clocks). An access that
ends with ERROR has no effect in the core. The reset drops what
the request set, so a pending insertion is lost. A ROWCOUNT read that ends with OKAY returns the
snapshot taken before the reset.

ROWCOUNT is a snapshot of the count at the edge at which the core takes the request, and all 32
bits come from that one edge. A row loaded at that edge is not counted. It counts at least the rows sent before the address phase and at
most the rows sent before the last cycle of the data phase.

An ERRINJ write sets the pending insertion in the core to POSITION. Outside the metal-only
revisions the next row sent after the core takes the request has ``row_data[POSITION]``
inverted, and only that row. The delay lines keep the correct groups, so the rows that reuse
those groups later are correct. The inverted row is sent no earlier than the write's address
phase and it is the first row sent after the core takes the request, which is no later than the
first row sent after the OKAY cycle. If no row is sent, the insertion stays pending and
STATUS.ERR_PENDING stays 1. ERR_PENDING follows the core by up to three ``hclk`` cycles, so it
can read 0 right after the OKAY if the row has already left. A row is loaded into the row
register at the edge after which it leaves. A request that the core takes at the edge that loads
a row misses that row, and its bit is inverted in the next row loaded.

Error insertion in the metal-only revisions
-------------------------------------------

In ``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal`` an ERRINJ write sets the pending
insertion as above, but the insertion waits for the start of an interleaver period.
``row_data[POSITION]`` is inverted once, in the first row with ``row_period_start`` = 1 (a
period-start row) that is loaded at an edge after the one at which the core takes the request,
and in no other row. STATUS.ERR_PENDING stays 1 until that row leaves. With a row in every
cycle, it leaves at most 256 rows after the request. The delay lines keep the correct groups, as
in every revision.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A request while no insertion waits
     - The bit is inverted in the next row that leaves with ``row_period_start`` = 1, and in no
       other row.
   * - A request while one waits
     - The new position replaces the waiting one, and the one period-start row carries only the
       new position.
   * - HOLD, or gaps in traffic, while one waits
     - It keeps waiting, however long. Only a period-start row that is sent takes it.
   * - A core reset while one waits
     - Dropped, and ERR_PENDING falls. The first row after the reset starts a period and carries
       no inversion.
   * - A fabric reset while one waits
     - Kept, and inserted in the next period-start row. ERRINJ reads 0 after the reset.
   * - A request that the core takes at the edge that loads a period-start row, while none waits
     - That row leaves without the inversion, because the pending flag's set has priority over
       its clear at that edge. The request waits a whole period, 256 rows, and its bit is
       inverted in the next period-start row, unless a core reset drops it first. ERR_PENDING
       stays 1 throughout.
   * - A request that replaces a waiting one at the edge that loads a period-start row
     - That row carries the old position, because the row is loaded with the position held
       before the edge. The new position waits a whole period and is inverted in the next
       period-start row. ERR_PENDING stays 1 throughout.

Collisions and order
====================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A write to a register the core updates in the same cycle
     - Cannot happen. The core's state is seen only in STATUS and ROWCOUNT, which are
       read-only, so such a write ends with ERROR and changes nothing.
   * - A ROWCOUNT read while rows are being sent
     - The snapshot is taken at the edge at which the core takes the request, all 32 bits at once.
   * - An ERRINJ write while an insertion is pending
     - The new position replaces the pending one. One bit of one row is inverted for both
       writes, unless a row left between them, in which case each row carries its own bit. In
       the metal-only revisions only a period-start row counts here.
   * - An ERRINJ request that the core takes at the edge that loads a row
     - The row leaves without it and the next row carries it, or the next period-start row in
       the metal-only revisions. A replacing request at that edge leaves the old position in
       that row (section Error insertion in the metal-only revisions).
   * - Core-bound accesses from the bus
     - Carried out one at a time in bus order. AHB-Lite has one master, so no other order arises.
   * - A core-bound access when the core enters reset
     - OKAY if the core took the request before the reset, ERROR otherwise, within the bound
       given in the section Core-bound accesses. The acknowledge takes no core reset, so the
       fabric sees every request that the core took.
   * - A core reset shorter than an ``hclk`` cycle during a core-bound access
     - The core reset flag stays set until the fabric has returned it and the core has seen the
       request low, so the fabric always sees it. The access ends with ERROR (or OKAY if the
       core took the request before the reset) within the bound, and the old request is never
       carried out after the reset.
   * - A second core reset while the return of the first one's flag falls
     - Recorded, and the flag rises once the return has fallen. The core takes no request in
       between, so a waiting access ends with ERROR and is not carried out.
   * - A core-bound access right after the core leaves reset
     - OKAY and carried out, or ERROR and not carried out. The order is free. ERROR whenever
       STATUS.CORE_RESET reads 1 at the address phase.
   * - A fabric reset while the core captures held data
     - The held data has no reset and changes only at the edge that raises a request, and no
       request is raised after the reset until the core has returned the fabric reset flag (or,
       after an absorbed fabric reset, which cuts no request, until the last flag's return has
       fallen), so the data is stable while the core may capture it. The core inserts at the requested position or, if
       the request fell before the core took it, not at all. The bus transfer is abandoned by
       the reset, and ERRINJ reads 0 after it even when the insertion is carried out.
   * - An ERRINJ write that the core took just before a fabric reset
     - Carried out, although the bus transfer was cut short.
   * - HOLD set while a word is offered
     - The word is accepted if ``pl_ready`` is still 1 at that edge and waits otherwise. See the
       section Hold.
   * - A payload word at the first edge after a core reset
     - Accepted, because ``pl_ready`` rises at the last reset edge.
   * - A transfer in the first cycle after ``hresetn`` rises
     - Taken, as AMBA allows, because ``hresetn`` has no synchronizer. A register access is
       carried out at once. A core-bound access waits for the fabric reset flag's handshake,
       and ends with ERROR if the core reset flag is still set, as it is after power-up.
   * - Fabric reset alone
     - Registers return to their reset values, so HOLD becomes 0. Traffic never stops, and a
       pending insertion in the core stays pending. ``hreadyout`` is 1 and ``hresp`` 0 during
       the reset.
   * - Core reset alone
     - Pipeline and lines are emptied, ``row_valid`` is 0, the row counter and ROWCOUNT are
       cleared, a pending insertion is dropped, and HOLD and ``row_data`` are kept. Outside the
       metal-only revisions a row at the last stage is loaded into ``row_data`` at the first
       reset edge (section Row interface).

Scan and modes
==============

In the functional mode ``scan_en`` is 0, ``scan_in`` is ignored and ``scan_out`` carries no
function. In scan shift ``scan_en`` is 1, both clocks run at 10 ns, and every flop is on one of
12 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 11 holds the 68 ``hclk`` flops and chains
0 to 10 hold 561 or 562 ``clk`` flops each. In release 1.1 chain 11 holds 69 and chain 10 holds
566. The chains exist only after stitching, so the RTL
ties ``scan_out`` to 0.

Rectangular derivative
======================

``cibch_tx_rect`` is release 1.5, built for a chip in which the framer abuts the block's west edge
and the symbol mapper lies across the die to the east. It behaves as ``cibch_tx_1_4_metal`` and
``cibch_tx_eco_1_4_metal``, with the same ports, modes, clocks, port budgets, registers and
function. Its outline and the places of its pins differ, and so can the length of its scan chains,
which hold its own spare flops.

The outline is a rectangle of 139.158 x 126.360 um, and the coordinates below are from its
south-west corner. There is no framer-growth revision of it, so the outline and the pins stay as
given. Each pin group stands on one edge, and the span runs from the first pin's centre to the
last.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 14 34

   * - Ports
     - Edge
     - Layer
     - Pitch (um)
     - Span (um)
   * - ``pl_data``, ``pl_valid``, ``pl_ready``
     - west
     - M4
     - 0.096
     - y = 29.244 to 97.116
   * - ``row_data``, ``row_valid``, ``row_period_start``
     - east
     - M4
     - 0.096
     - y = 26.268 to 100.092
   * - AHB-Lite ports, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - north
     - M5
     - 0.096
     - x = 1.020 to 11.868
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 0.384
     - x = 1.020 to 12.540

The north and south groups skip the places where the supply straps' via stacks reach the edge, so
their spans are longer than their pin count times the pitch. The pins stand in this order:

* west, from south to north: ``pl_data[705]`` down to ``pl_data[353]``, ``pl_valid``,
  ``pl_ready``, then ``pl_data[352]`` down to ``pl_data[0]``,
* east, from south to north: ``row_data[767]`` down to ``row_data[384]``, ``row_valid``,
  ``row_period_start``, then ``row_data[383]`` down to ``row_data[0]``,
* north, from west to east: ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``hsel``, ``htrans``,
  ``hwrite``, ``hsize``, ``haddr``, ``hready``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``,
  each bus from bit 0 up,
* south, from west to east: ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to
  11.
