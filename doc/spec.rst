=========================
cibch_tx specification
=========================

``cibch_tx`` is the transmit encoder of one 600G carrier. It accepts one 706-bit payload word in
every 1 GHz ``clk`` cycle and sends one 768-bit row for every accepted word, which is 706 Gb/s of
payload. A row holds the new halves of two codewords, one per lane. The other half of each
codeword is six 64-bit groups taken from earlier rows at staggered delays, so every bit is
protected by two codewords. The block is built flat, as one level, in ASAP7. Its ports and
registers are specified in the interface specification. Release 1.3 is a speed grade of the same
function with ``clk`` at 1.2 GHz (section Speed grade at 1.2 GHz). Release 1.4 adds spare cells
and changes two behaviours by metal alone (section Spare cells and metal-only ECO). Release 1.5 is a
rectangular derivative of the release 1.4 function for a second chip (section Rectangular
derivative).

Code
====

Each lane encodes a shortened, extended, triple-error-correcting binary BCH code over GF(2^10).
The field is built on the primitive polynomial x^10 + x^3 + 1, with alpha = x. The generator is
the product of the minimal polynomials of alpha, alpha^3 and alpha^5.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Polynomial
     - Hex
     - Terms
   * - m1(x)
     - 0x409
     - x^10 + x^3 + 1
   * - m3(x)
     - 0x40F
     - x^10 + x^3 + x^2 + x + 1
   * - m5(x)
     - 0x50D
     - x^10 + x^8 + x^3 + x^2 + 1
   * - g(x)
     - 0x50A91113
     - x^30 + x^28 + x^23 + x^21 + x^19 + x^16 + x^12 + x^8 + x^4 + x + 1

Bit j of a hex value is the coefficient of x^j. The reference model computes g(x) from the field
and checks that it has degree 30 and divides x^1023 + 1. The RTL computes its parity matrix from
g(x) at elaboration with constant functions.

For each lane and row the information vector u[0] to u[736] is the lane's six old groups
followed by its 353 new payload bits, so u[64g + b] is bit b of old group g and u[384 + k] is
lane payload bit k. Encoding is systematic. u[i] is the coefficient of x^(30+i), the remainder
r(x) of the sum of u[i] x^(30+i) divided by g(x) gives p[j] as its coefficient of x^j for j = 0
to 29, and p[30] is the XOR of all 737 bits of u and p[0] to p[29]. The codeword is the 767 bits
of degree 0 to 766 and the extension bit p[30], 768 bits in all, shortened from length 1023 by
256 information bits that are always zero. The 767-bit part c(x) of every codeword satisfies
c(alpha^j) = 0 for j = 1 to 6, and the XOR of all 768 bits is 0. The minimum distance is at
least 8, so a decoder corrects three errors and detects four.

The 31 parity bits are placed at the top of the lane's six new groups. p[0] to p[5] are bits 58
to 63 of group 0, and p[6 + 5(g-1)] to p[10 + 5(g-1)] are bits 59 to 63 of group g for g = 1 to
5, the lowest parity bit at the lowest position. Payload fills the remaining 353 positions in
ascending order. The interface specification, section Row layout, gives the row bit of every
field.

Interleaver
===========

New group g of lane l enters delay line Ll.g and returns d rows later as old group g of the
same lane. The lanes are independent codes with their own delays.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 12 10 48

   * - Line
     - Lane
     - Group
     - Delay d
     - Depth M
     - Storage
   * - L0.0
     - 0
     - 0
     - 4
     - 4
     - flops, 4 x 64
   * - L0.1
     - 0
     - 1
     - 52
     - 64
     - one ``fakeregfile_64x64``
   * - L0.2
     - 0
     - 2
     - 100
     - 128
     - one ``fakeregfile_128x64``
   * - L0.3
     - 0
     - 3
     - 148
     - 256
     - two ``fakeregfile_128x64``
   * - L0.4
     - 0
     - 4
     - 196
     - 256
     - two ``fakeregfile_128x64``
   * - L0.5
     - 0
     - 5
     - 244
     - 256
     - two ``fakeregfile_128x64``
   * - L1.0
     - 1
     - 0
     - 4
     - 4
     - flops, 4 x 64
   * - L1.1
     - 1
     - 1
     - 28
     - 64
     - one ``fakeregfile_64x64``
   * - L1.2
     - 1
     - 2
     - 76
     - 128
     - one ``fakeregfile_128x64``
   * - L1.3
     - 1
     - 3
     - 124
     - 128
     - one ``fakeregfile_128x64``
   * - L1.4
     - 1
     - 4
     - 172
     - 256
     - two ``fakeregfile_128x64``
   * - L1.5
     - 1
     - 5
     - 220
     - 256
     - two ``fakeregfile_128x64``

That is 15 macros, two 64x64 and thirteen 128x64, all 1R1W with both clocks on ``clk``. In a
depth-256 line, address bit 7 selects the macro. The flop lines hold four entries, have no read
register and feed the reduction through a 4-to-1 multiplexer.

An 8-bit row counter holds the index of the next row to be accepted. It wraps at 256 and is
cleared by a core reset. A line of depth M writes row r at address r mod M and reads row r - d
at address (r - d) mod M. Every M divides 256, so the address pattern repeats every 256 rows,
which is the interleaver period. ``row_period_start`` is 1 on every row whose row counter value
is 0, and the first row after a core reset is such a row.

No read meets a write to the same address. The write of row r lands five cycles after its
accept edge (four with ``PARITY_STAGES`` = 2). In that cycle the macros read for some row r'
from r + 1 to r + 5, at address (r' - d) mod M, which equals r mod M only if d mod M lies
between 1 and 5. The smallest d mod M of any macro line is 28. Row r is overwritten by row
r + M, which comes after its last read by row r + d because M is larger than d.

Start-up zeroing
----------------

The macros are never cleared, and their contents are unknown after power-up and stale after a
core reset. A line reads as zero while the index of the row being encoded, counted in accepted
rows since the core reset and held at 255, is below the line's delay d.

The RTL keeps that index as the 8-bit number of the row in the reduction stage, which wraps,
and a first-period flag, which a core reset sets and the first wrap of that row number clears.
A line reads as zero when the flag is set and the row number is below d. That equals the
saturated count being below d for every d below 256, and the largest delay is 244. The zeroing
clears each old group's 31-bit partial parity rather than its 64-bit read data, which gives the
same parity because the reduction is linear.

Zeroing by write count ("zero until the line has been written d times") is wrong. A row's
write lands four or five cycles after its read, so with no gaps the write count of L1.1 reaches
28 only after row 28 has been read, and rows 28 to 32 (28 to 31 with two stages) would be
zeroed although the rows sent for them carry real data. The wrapping row counter cannot be
used either, because it would zero every line again at each wrap.

Pipeline
========

The pipeline after the pin register never stalls. Each stage carries a valid bit, and every
stage register is enabled by the valid bit of the stage before. The block is built with
``PARITY_STAGES`` = 3, and a row passes these edges.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Action
   * - E0
     - The word enters the pin register (accept = ``pl_valid`` and ``pl_ready``) and the row
       counter advances. The macros capture the row's read address, which the sequencer
       registered a cycle earlier from the next value of the row counter, so no path runs from
       ``pl_valid`` to a macro pin. The macros are read at every edge at which ``pl_ready`` is
       1, and data read for an edge without a transfer is not used.
   * - E1
     - Each macro line's read data enters its read register. The payload enters the E1 payload
       register, and each lane's half leaves for that lane's combiner.
   * - E2
     - Each old group's 64-to-31 partial parity, zeroed while its line reads as zero, and each
       lane's 353-to-31 payload partial are registered. The flop lines feed their reductions
       through the 4-to-1 multiplexer in the cycle before this edge. The payload is copied into
       a second register.
   * - E3
     - The seven partials of each lane are combined, and the parity is registered beside the
       lane's combiner together with a third payload copy.
   * - E4
     - The row register loads payload and parity with the error insertion applied, and
       ``row_data`` leaves. The flop lines and each macro line's write register load the new
       groups straight from the combined row, before the error insertion.
   * - E5
     - The macros are written.

With ``PARITY_STAGES`` = 2 there is no parity register at E3. The row register, the flop lines
and the write registers load at E3, and the macros are written at E4. Payload to row is 4 cycles
with three stages and 3 with two, against the specification's limit of 7.

Parity loop
-----------

The flop lines close the shortest loop. Edges are counted from the edge that accepts the word
of row r (E0). The entry of row r is written at the same edge as its row register, so at E4 with
three stages (payload to row in 4 cycles) and at E3 with two. Row r + 4 is accepted no earlier
than E4 and reads the entry between its own E1 and E2, so the latest edge that can write the
entry is E5 of row r. The loop margin is therefore the loop's rows plus one, less the payload to
row latency: one cycle with three stages and two with two. The latency check computes it so from
the workload's figures. The macro lines have at least 28 rows of slack.

Flow control
------------

``pl_ready`` is registered. It is low while the core is in reset and while CTRL.HOLD,
synchronized into ``clk``, is 1. Every accepted word produces exactly one row, in order, with
the same gaps.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 18 18 26

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Uncertainty
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps setup, 8 ps hold
     - everything but the register bank
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps setup, 8 ps hold
     - AHB-Lite slave and register bank

The clocks are asynchronous to each other. The ``clk`` tree is built with a skew bound and
brings the macros' clock pins about 60 ps before the flops' clock pins, which covers the
macros' 50 ps hold time and costs the write and address paths the same 60 ps.

In release 1.3 ``clk`` is 0.833 ns in ``func``. Its uncertainty and every other entry of the
table stay as they are (section Speed grade at 1.2 GHz).

Resets
======

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. The exception is the joint reset of the core-bound handshake (release 1.6.1), which sets or
clears 18 registers asynchronously. They are DFFASRHQNx1 flops, the kit's only flop with an
asynchronous set and clear, and each takes its scan chain through an AO22 multiplexer at its data
input. ``scan_en`` holds the joint reset off, so scan shift reaches them like any other flop.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Reset
     - Port
     - Synchronizer
     - Resets
   * - core
     - ``rst_n``
     - three stages without reset, core reset = NOT stage 3
     - pipeline valid bits, row counter, reduction-stage and write-stage row numbers,
       first-period flag (set), count of rows sent, pending error insertion,
       ``row_valid``, ``row_period_start``, and ``pl_ready`` through stage 2. It sets the core
       reset flag or records itself, as the section Core-bound handshake gives.
   * - fabric
     - ``hresetn``
     - none, deasserted synchronously to ``hclk`` as AMBA defines it
     - CTRL, ERRINJ read-back, request, transfer state, ``hrdata``, fabric reset flag (set),
       core flag return, except in an absorbed fabric reset (section Core-bound handshake)
   * - joint
     - core reset AND ``hresetn`` low at the last ``hclk`` edge AND NOT ``scan_en``
     - one ``hclk`` flop of NOT ``hresetn``, without reset
     - asynchronously, the 18 registers of the handshake's flag loops and crossings (section
       Core-bound handshake)

``hresetn`` has no synchronizer because one would hold the slave in reset for two cycles in
which a master may already start a transfer. It is timed as an AHB input.

The data path has no reset. That covers the pin, payload, read, partial, parity and write
registers, the flop lines, the row register, the macros' address and enable registers, the held
data, the error-insertion position, the ROWCOUNT snapshot and every synchronizer outside the
handshake's joint reset.

A core reset alone empties the pipeline and, through zeroing, the lines. ``row_valid`` is low,
a pending error insertion is dropped, the row counter and the count of rows sent are cleared,
and ``pl_ready`` stays low until the reset has ended. HOLD is kept, because its synchronizer
takes no core reset. ``row_data`` keeps its last value, because the row register has no reset.
One stale macro write can land during a core reset, because the macros' address and enable
registers have no reset. Zeroing makes it harmless, since every address is written again
before it is read.

A fabric reset alone returns CTRL (HOLD = 0) and the ERRINJ read-back to 0 and abandons the bus
transfer. Traffic never stops, because the encoder runs on its default settings, and a pending
error insertion in the core stays pending.

Clock gating
------------

Clock gates are ICG cells behind a wrapper, with their SE pin on ``scan_en``. Each pipeline stage
is gated on the valid bit of the stage before, the register bank on writes, and the flop-line
entries on their write selects. A gate whose flops have a synchronous reset must OR its
domain's reset into its enable, so that the flops see clock edges while the reset is asserted.
Without that, a HOLD bit set before a fabric reset would survive it. The pipeline gates include
the core reset as well.

Three gates, whose flops have no reset, leave the reset out on purpose:

* the row register, so that ``row_data`` holds through a core reset,
* the error-insertion position, so that a core reset never samples held data that the fabric
  may be changing,
* the ROWCOUNT snapshot, so that a core reset never overwrites a snapshot that the fabric is
  about to read.

In the metal-only revisions of release 1.4 and in release 1.5 the row register's gate is closed
while the core is in reset, so that ``row_data`` changes only with a row that is sent.

Crossings
=========

Single control bits cross through two-flop synchronizers and multi-bit values through a request
and acknowledge handshake with held data. No Gray code is used.

.. list-table::
   :header-rows: 1
   :widths: 24 18 26 32

   * - Signal
     - Direction
     - Method
     - Load rule
   * - ``rst_n``
     - in to ``clk``
     - three-stage synchronizer
     - every edge
   * - HOLD
     - ``hclk`` to ``clk``
     - two-flop synchronizer
     - every edge
   * - request
     - ``hclk`` to ``clk``
     - two-flop synchronizer
     - every edge
   * - acknowledge
     - ``clk`` to ``hclk``
     - two-flop synchronizer
     - every edge
   * - core reset flag
     - ``clk`` to ``hclk``
     - two-flop synchronizer
     - every edge
   * - core flag return
     - ``hclk`` to ``clk``
     - two-flop synchronizer
     - every edge
   * - fabric reset flag
     - ``hclk`` to ``clk``
     - two-flop synchronizer
     - every edge
   * - fabric flag return
     - ``clk`` to ``hclk``
     - two-flop synchronizer
     - every edge
   * - error pending
     - ``clk`` to ``hclk``
     - two-flop synchronizer
     - every edge
   * - ERRINJ position and write bit
     - ``hclk`` to ``clk``
     - 11 held flops
     - at the edge that raises the request
   * - ROWCOUNT snapshot
     - ``clk`` to ``hclk``
     - 32 held flops
     - at the edge at which the core takes a read request

No synchronizer has a reset, so a reset of one domain never makes it forget what the other
domain still shows. A synchronizer output that has fallen stays low until its input rises again.

Every bound below allows each synchronizer to resolve a change one cycle late. A change at an
input is then seen by the logic behind the synchronizer at the third or fourth edge of that
logic's clock after the change, so it is seen more than 2 and at most 4 periods later.

Core-bound handshake
--------------------

The fabric raises the request in the data phase of an ERRINJ write or a ROWCOUNT read and loads
the held data at the same edge. The core takes the request at a ``clk`` edge at which its
synchronized request is 1 and its acknowledge, its core reset flag and its recorded core reset
are all 0. It then acts (sets the pending insertion or takes the ROWCOUNT snapshot) and raises
the acknowledge. The fabric ends the access with OKAY when it sees the acknowledge, and drops
the request. The core drops the acknowledge when it sees the request low.

The fabric raises the request only at an edge at which all of these are 0: the request, the
synchronized acknowledge, the synchronized core reset flag, the fabric reset flag and the
synchronized return of the fabric reset flag. Until then the access waits in the data phase.

Each domain's reset flag is a four-phase handshake with the other domain. The flag rises on a
reset (except an absorbed fabric reset, below), the other domain returns it once it has seen the flag and holds nothing from before it,
the flag falls on the return, and the return falls when the other domain sees the flag fall. A
return is therefore raised only while the returning side has no request or acknowledge
outstanding, and no request from before a reset is carried out after the flag has fallen,
whatever the ratio of the clock periods.

A fabric reset that finds the fabric reset flag 0 and its synchronized return still 1 is
absorbed: it neither raises the flag nor clears the core flag return, which can then only fall.
That flag's handshake has closed on the fabric side, so no request has been raised since, and
none is raised until the return is seen low, so the reset cuts no request and the core needs no
new flag. A flag raised there would fall at once on the old return, so the core could miss it,
and the fabric could then raise a request while the acknowledge of one that the reset cut short
is still on its way. In every other fabric reset the flag rises and the core flag return is
cleared at the same edge, and the return stays low until the fabric flag has fallen. The fabric
flag falls only on a return that the core raised after it saw that flag, so when the core flag
return can rise again, the fabric's synchronized core flag no longer shows a flag that fell
before the reset. Without that hold, a return cleared by a fabric reset could rise again from
such a stale copy and clear a new core flag one edge after it rose (review row R1.5.2-1).

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Flop
     - Clock
     - Rises
     - Falls
   * - fabric reset flag
     - ``hclk``
     - at every edge with ``hresetn`` low, except an absorbed reset's edges (flag 0 and
       synchronized fabric flag return 1), at which it stays 0
     - at an edge with ``hresetn`` high at which the synchronized fabric flag return is 1 and
       the synchronized acknowledge is 0
   * - fabric flag return
     - ``clk``
     - loads (synchronized fabric flag AND NOT synchronized request AND NOT acknowledge) at
       every edge
     - as loaded
   * - core reset flag
     - ``clk``
     - at an edge at which the core is in reset, or holds a recorded core reset, and the
       synchronized core flag return and the acknowledge are 0
     - at an edge at which the core is out of reset, holds no recorded core reset, the
       synchronized core flag return is 1 and the synchronized request is 0
   * - recorded core reset
     - ``clk``
     - at an edge at which the core is in reset, the core flag is 0, and the synchronized core
       flag return or the acknowledge is 1
     - when the core flag rises
   * - core flag return
     - ``hclk``
     - loads (synchronized core flag AND NOT request AND NOT fabric reset flag) at every edge
       with ``hresetn`` high
     - as loaded, and to 0 at an edge with ``hresetn`` low, except at an absorbed reset's edges,
       where it loads (core flag return AND synchronized core flag)

While the core reset is on and the last ``hclk`` edge saw ``hresetn`` low, the joint reset
forces every register of the two flag loops and of the request and acknowledge crossings, in
both domains at once and without a clock edge, to the state that a long reset of both domains
leaves under the rules above. Each register then holds the value that its own domain's reset
rules hold in that state, so a release of the joint reset at an edge of either clock changes no
register's input. The force defines both loops from an unknown power-up state, which the
synchronous rules cannot, because each reads its loop's own state. Where the joint reset finds
an absorbed fabric reset, it overrides it.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Registers
     - Forced to
     - Meaning
   * - fabric reset flag, core reset flag
     - 1
     - both flags raised
   * - fabric flag return, the core's copy of the fabric flag, the fabric's copy of the core
       flag and of the fabric flag return
     - 1
     - both flags seen and the fabric flag returned
   * - core flag return, recorded core reset, acknowledge, the core's copies of the request and
       of the core flag return, the fabric's copy of the acknowledge
     - 0
     - the core flag not yet returned, nothing outstanding

A core reset that finds the core flag's return still high, because the flag of an earlier core
reset has just fallen, must not set the flag at once, or the old return would clear it before
the fabric had seen it. It is recorded instead and sets the flag when the return has fallen.
A core reset that finds the acknowledge high, because the core has just taken a request, is
recorded too. The acknowledge takes no core reset, so the fabric sees it and ends that access
with OKAY, and the flag rises once the core has seen the request fall and dropped the
acknowledge. Without that, a reset could clear the acknowledge of a request that the core has
already carried out before the fabric saw it, and the fabric would end the access with ERROR.
The core takes no request while a reset is recorded. While the core is in reset the flag never
falls.

The core flag return comes from a flop of its own rather than from the synchronized flag, so it
rises at least one ``hclk`` cycle after the request has fallen. The core's two synchronizers can
then not show the return before the request's fall, even with one of them a cycle late.

A core-bound access during a core reset still ends with ERROR. If the fabric sees the core flag
before or while it waits, it ends the access with ERROR and drops its request. An access that
ends with ERROR has no effect in the core, and an access that ends with OKAY is carried out
exactly once. A request that the core takes just before a fabric reset is carried out, although
the reset cuts the bus transfer short.

From release 1.6 these rules hold for any order of the edges of ``clk`` and ``hclk``, which covers
any ratio of the periods, drift, and a clock that stops or changes its period, for a reset of
either domain that begins and ends at any edge of its clock, and with any synchronizer resolving
any change one edge late. Under those conditions an access that ends with ERROR leaves no effect
in the core (the core never took it, or a core reset began between the take and the end of the
access, a take at the reset's first edge included), an access that ends with OKAY has its effect
exactly once unless a core reset drops it, and while both clocks run and no reset is held every
access ends. The property check of the handshake proves the three with the joint reset, which
may begin and end between any two edges (run M4). The releases before 1.6 break the first two
after close fabric and core resets (run F1).

Access lengths and reset waits
------------------------------

Tclk and Thclk are the ``clk`` and ``hclk`` periods. The bounds below are for fixed periods, and
they hold for ``clk`` from 0.833 to 10 ns against ``hclk`` from 2.5 to 10 ns, with either one the
faster. The lower bound on ``clk`` is 1.0 ns in releases 1.1 and 1.2, whose layouts are
timed at 1.0 ns, and 0.833 ns in release 1.3. An access is counted from its address phase A to the
``hclk`` edge that ends its data phase, in ``hclk`` cycles. The bounds are times, and the cycle
count is the whole number of ``hclk`` cycles within them.

A request raised at an edge R is seen by the core within 4 Tclk. The acknowledge that the core
raises there is seen by the fabric within 4 Thclk, and the OKAY cycle follows, so the access
ends within R + 5 Thclk + 4 Tclk. The waits that can hold R back are these.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Wait
     - Bound
   * - none (the flags and the earlier handshake are closed)
     - R = A + Thclk
   * - acknowledge of the previous core-bound access, which dropped its request at edge D
     - R ≤ D + 4 Thclk + 4 Tclk. The core sees the request low within 4 Tclk after D and
       drops the acknowledge, and the fabric sees that within 4 Thclk.
   * - fabric reset whose last edge with ``hresetn`` low is F
     - R ≤ F + 8 Thclk + 9 Tclk. The core sees the reset's drop of the request and of any
       acknowledge to it within 5 Tclk and returns the flag, the fabric sees the return
       within 4 Thclk and clears the flag, the core sees that within 4 Tclk and drops the
       return, and the fabric sees that within 4 Thclk.
   * - core reset
     - The access ends with ERROR, or with OKAY if the core took the request before the reset
       (below).

The access lengths that follow from these bounds are below. The middle column is for an access
whose address phase is the edge that ends the previous access, and the last column for one whose
address phase is the first edge after F. An access whose address phase comes later ends within
the later of its own bound without a wait and the end that the column gives.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - ``clk``
     - ``hclk``
     - No wait, 6 Thclk + 4 Tclk
     - Right after another access, 8 Thclk + 8 Tclk
     - After a fabric reset, 12 Thclk + 13 Tclk
   * - 1.0 ns
     - 2.5 ns
     - 5 to 7 cycles
     - 11 cycles
     - 17 cycles
   * - 1.5 ns
     - 2.5 ns
     - 6 to 8 cycles
     - 12 cycles
     - 19 cycles
   * - 4 ns
     - 2.5 ns
     - 8 to 12 cycles
     - 20 cycles
     - 32 cycles
   * - 10 ns
     - 2.5 ns
     - 13 to 22 cycles
     - 40 cycles
     - 64 cycles
   * - 1.0 ns
     - 10 ns
     - 5 to 6 cycles
     - 8 cycles
     - 13 cycles
   * - 10 ns
     - 10 ns
     - 7 to 10 cycles
     - 16 cycles
     - 25 cycles

An access without a wait takes at least 4 Thclk + 2 Tclk, because every synchronizer takes more
than two periods, so the shortest count is the first whole number of cycles above that.

Let C be the first ``clk`` edge at which the core is in reset. The fabric sees the core flag
within 4 Thclk after the flag rises, ends a waiting access with the two ERROR cycles and drops
the request. The flag rises at C unless the return of an earlier flag or the acknowledge is
still high. A high return falls, and the flag rises, within 4 Thclk + 3 Tclk after C, because
the earlier flag fell before C. A high acknowledge is seen by the fabric within 4 Thclk, the
core sees the request fall within 4 Tclk more and drops the acknowledge, and the flag rises at
the next edge, so within 4 Thclk + 5 Tclk after C. A core-bound access that waits when the core
enters reset ends with OKAY if the core took its request before C, within 5 Thclk after C, and
otherwise with ERROR, within 10 Thclk + 3 Tclk after C.

The flag falls at the latest at the last of three times: 5 Thclk + 4 Tclk after it rose, the
first edge after the core leaves reset, and 5 Thclk + 9 Tclk after the last edge of a fabric
reset that raised the fabric reset flag, because the return stays low until that flag has
fallen, within 4 Thclk + 5 Tclk of that edge (release 1.6; Thclk + 4 Tclk before it, when a
fabric reset held the return low only while it lasted). The fabric sees it fall within 4 Thclk
more, and a core-bound access after that ends with OKAY unless the core is reset again. After
power-up, core-bound accesses therefore end with ERROR until at most 9 Thclk + 9 Tclk after
both resets have ended (5 Thclk + 4 Tclk before release 1.6). A core-bound access whose
address phase falls while STATUS.CORE_RESET reads 1 ends with ERROR in two cycles.

At power-up both resets must be low together, with both clocks running, for at least 7 Tclk +
3 Thclk (100 ns at 10 ns for both clocks). The fabric reset clears the request at its first
``hclk`` edge, and the core reset is on within 3 ``clk`` edges. From then on the joint reset holds
both flag loops in its state, so every register of the handshake is defined before either reset
ends, at any ratio of the clocks, and the first core-bound access ends with ERROR or OKAY as this
section gives. ``pl_ready``, ``row_valid``, ``row_period_start``, ``hreadyout``, ``hresp`` and
``hrdata`` are then defined in a four-state simulation of the netlist from an unknown power-up
state. The same holds from every two-state start state, which the property check proves, since
it starts every register at a free value.

Every bound and wait in this section is given in ``clk`` and ``hclk`` periods and derived for any
ratio of the two, so each holds at release 1.3's clocks, ``clk`` at 0.833 ns against ``hclk`` at
2.5 ns, the shortest power-up reset included. The bounds on length grow with Tclk, so the counts of
the table's first row (1.0 ns against 2.5 ns) are still upper bounds at 0.833 ns. At that pair the
bounds give 5 to 7 cycles without a wait, 10 cycles right after another access and 16 after a
fabric reset.

Release 1.0
-----------

Release 1.0 has no fabric reset flag and no recorded core reset. It holds the first request
after a fabric reset back with a settle count of 4 ``hclk`` cycles, and the fabric returns the
core flag straight from the flag's synchronizer. The settle count covers a request that the
reset cut short only while 4 Tclk < 3 Thclk, so release 1.0 is specified for ``clk`` up to
1.5 ns against ``hclk`` at 2.5 ns. Its core flag return can rise at the same ``hclk`` edge as a
new request, and at the specified clocks a core whose return synchronizer resolves a cycle before
its request synchronizer then clears the flag and carries out an ERRINJ write that the fabric
has already ended with ERROR. A second core reset during the fall of the first one's return can
do the same when ``clk`` is slower than ``hclk``. Its acknowledge is cleared by a core reset, so
a reset right after the core took a request can end the access with ERROR although the core has
carried it out. Release 1.1 removes the settle count, makes both flags four-phase handshakes as
above and keeps the acknowledge through a core reset.

Error insertion
===============

Software writes a position P (0 to 767) to ERRINJ. The core takes the request and the next row
that leaves has ``row_data[P]`` inverted, once. Only the sent row changes, because the lines are
written from the combined row before the inversion. A request that reaches the core while
another is pending replaces the pending position. A core reset drops a pending insertion. The
inversion is applied at the row register, after the parity, so it is one bit error in each of
the two codewords that hold the bit, that of its own row and that of the row d rows later, where d
is the delay of the bit's line.

A request that the core takes just before a fabric reset is carried out, although the reset
cuts the bus transfer short and the read-back returns to 0.

In the metal-only revisions of release 1.4 and in release 1.5 the insertion waits for the next row
that starts an interleaver period (section Spare cells and metal-only ECO).

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift`` the constraints set ``scan_en`` to 1 by case
analysis and both clocks run at 10 ns from their own ports. In ``func`` ``scan_en`` is 0.

Every flop is on one of 12 chains, 6,242 flops with three parity stages. Chain 11 holds the 68
``hclk`` flops and chains 0 to 10 hold 561 or 562 ``clk`` flops each. No chain crosses clocks,
so no lockup latch is needed. Scan flops are swapped in after the floorplan, and the chains are
stitched by location after the first global placement. Release 1.1 has 6,247 flops. Its four new
``hclk`` flops take the settle count's place at the head of chain 11, which holds 69, and its
four new ``clk`` flops join chain 10 beside the core control, which holds 566, so the core
chains stay within 1% of each other. No chain ends on a synchronizer's first
stage, because the route to ``scan_out`` would load the node that must resolve metastability.
The RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0.

Release 1.2 stitches the chains again after the clock tree, before any timing repair. A
neighbour on a chain stitched by location can sit on a leaf whose clock arrives up to about
11 ps later, and the shift path into it then needs hold delay. The flops are grouped by their
leaf clock net, and the leaves fill the eleven ``clk`` chains band by band from the south, as the
placement stitch does, so that the chains end near their scan pins. A leaf on the edge of a band
is split by height. Within a chain a leaf's flops follow each other by location, and the chain
passes from a leaf with a later arrival at FF to one with an earlier arrival wherever that costs
no more than the leaf's own span of wire, since a shift path into an earlier clock gains hold
slack. Chain 11 keeps the ``hclk`` flops, the core chains hold 561 or 562 flops each, and no
chain ends on a synchronizer's first stage.

Reset and handshake cases
=========================

These cases must hold in the RTL.

Short core reset during a register access
    The fabric waits for the acknowledge of a core-bound access. ``hclk`` edges are at 0, 2.5,
    5, 7.5, 10 and 12.5 ns, ``clk`` edges at 0.3, 1.3 and 2.3 ns, and the core is in reset at
    0.3 and 1.3 ns only. Without more, the reset would end before the fabric sampled it, and at
    2.3 ns the core would take the old request, which is still high. The core reset flag rises
    at 0.3 ns, because its return is low, and the core takes no request while it is set. The
    fabric's synchronized flag rises at 5 ns, the fabric leaves the wait at 7.5 ns and drops the
    request, and the ERROR response ends the access at 12.5 ns. The core flag return rises at
    10 ns, one cycle after the request fell, and the core clears the flag at 12.3 ns, when it
    sees the return with the request already low. The old request is never carried out.

Second core reset during the fall of the return
    ``clk`` runs at 10 ns against ``hclk`` at 2.5 ns. A first core reset's flag has just fallen
    while the core's synchronized return is still 1, and the fabric, which has seen the flag
    fall, raises an ERRINJ request. A one-edge core reset then finds the return high. Setting
    the flag at once would let the old return clear it at the next edge, before the fabric had
    seen it, and the core would then take the request that the fabric is about to end with
    ERROR. The reset is recorded instead, the core takes no request while it is recorded, and
    the flag rises when the return has fallen. The fabric sees the flag and ends the write with
    ERROR, and the flag falls only after the return of this second flag.

Core flag return and a new request
    ``clk`` runs at 1 ns against ``hclk`` at 2.5 ns. A one-edge core reset sets the flag just
    after the address phase of an ERRINJ write. The fabric raises the request and sees the flag
    at the same edge or the next one. The return comes from its own flop and rises only at an
    edge at which the request is already low, so the core sees the request fall no later than
    it sees the return rise, even when its return synchronizer resolves a cycle before its
    request synchronizer. The core therefore clears the flag only with the request low, and
    does not carry out the write that ended with ERROR. STATUS.ERR_PENDING stays 0.

Fabric reset while the core captures held data
    A fabric reset drops the request while the core's synchronizer may still show it high for
    two or three ``clk`` edges, at which the core can still take it. The held data flops have no
    reset and load only at the edge that raises a request. After the reset no request is raised
    until the core has returned the fabric reset flag, which it does only once it sees the
    request low and its acknowledge is low, and until that return has fallen again. The core
    therefore inverts the requested bit or none, never a bit of a mixed position, and a late
    acknowledge of the old request can never end a new access. This holds for any ratio of the
    clock periods.

``pl_ready`` at the first edge of a core reset
    ``pl_ready`` is computed from the second stage of the reset synchronizer, so it is already
    low at the first edge at which the core is in reset. No word is accepted at an edge where
    the pin register is reset. At the end of the reset ``pl_ready`` rises at the last reset edge,
    so a word offered at the first edge after the reset is accepted.

Core reset after the core took a request
    The core takes the request at edge t, acts on it and raises the acknowledge, and a core
    reset follows at t + 1. The acknowledge takes no core reset and the reset is recorded until
    the acknowledge has fallen, so the fabric sees the acknowledge and ends the access with
    OKAY, whatever the clock ratio. The snapshot's clock gate has no reset term, so the reset
    cannot overwrite the snapshot with the cleared count, and a ROWCOUNT read returns the rows
    sent before the reset. An ERRINJ write inverts its bit in a row that leaves before the reset,
    and the reset drops the insertion otherwise.

Fabric reset while the last fabric flag's return is still up
    A fabric reset flag has fallen on its return, and the core, which has seen the flag fall, is
    dropping the return, but the fabric still sees it high. A fabric reset of one edge now is
    absorbed: the flag stays 0 and the core flag return can only fall. No request has been raised
    since the flag fell, so the reset cuts none. A flag raised there would fall at the first edge
    after the reset on the old return, the core could miss it, and the fabric could then raise
    its next request while the acknowledge of a request that an earlier reset cut short is still
    on its way, so that request would end with OKAY and never be carried out.

Short power-up fabric reset
    Both resets are low at power-up and every register of the flag loops starts unknown. The
    synchronous rules define a flag only from its own loop's state, so without a force the
    loops would stay unknown at any reset length. The joint reset forces them once the core
    reset is on and an ``hclk`` edge has seen ``hresetn`` low, which the shortest power-up reset
    of the section Core-bound handshake gives with room to spare. If ``hresetn`` rises before
    the core reset is on, the loops stay unknown, so that shortest length is a requirement. The
    four-state check of the final netlists uses exactly that length.


Sizes and margins
=================

Measured size
-------------

Synthesis at the slow corner gives far fewer cells than the design plan estimated, at either
value of ``PARITY_STAGES``. Synthesis shares XOR terms between parity bits and maps three-input
XORs to full adders, so at two stages the parity lanes take 3,563 XOR and XNOR cells and 2,717
full adders, against the plan's 22,800 two-input XORs. Neither value reaches the planned 38,600
cells or the requirements' 48,000. ``PARITY_STAGES`` is set to 3, the nearer of the two, and
the planned size is replaced by the measurement, about 21,000 cells.

The specification's limits set the planned size that the sign-off's size check scales to
42,000 cells, twice the measurement. Synthesis settings alone (the flop policy, the adder map,
the Vt flavours and clock-gate inference) move the count of this RTL by about half, so a figure
at the measurement would fail an equal netlist after a change of settings. A netlist past twice
the planned size points to a change of architecture, not of settings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan estimate
     - ``PARITY_STAGES`` = 2
     - ``PARITY_STAGES`` = 3
   * - cells at synthesis, macros included
     - about 38,600
     - 19,368
     - 20,934
   * - flip-flops
     - about 5,800
     - 5,473
     - 6,242
   * - clock gates
     - not estimated
     - 37
     - 40
   * - standard-cell area at synthesis (um2)
     - about 7,100
     - 3,261
     - 3,522
   * - standard-cell area placed, with scan flops, port buffers and repair (um2)
     - not estimated
     - about 3,950
     - about 4,070
   * - worst setup slack at placement on the plan outline (ps)
     - not estimated
     - +82.2
     - +75.0

The macros add 4,120 um2 by their LEF outlines (8.36 x 33.6 um and 8.36 x 28.0 um), and
synthesis reports 7,556.8 um2 for cells and macros at three stages. The run records
"First synthesis" and "Placement on the design plan's outline" quote the reports.

Outline
-------

The outline is an L with a bounding box of W x H, W/H = 1.30, and a south-west notch of 0.40 W
by 0.35 H for the framer, so the L is 0.86 WH. At RTL freeze it is sized from the measured
placed cell area A_c and the macro area A_m so that they fill 44% of the L, as the reference
"Floorplanning in OpenROAD", section Die, Core and Utilization, defines utilization. The L is
(A_c + A_m) / 0.44, the box area is the L divided by 0.86, H is the square root of the box area
divided by 1.30, and W is 1.30 H, each snapped to the site grid (0.054 x 0.27 um). The south
bank must still fit the east arm of 0.60 W, which the floorplan script asserts. The ECO strip
takes 0.04 WH, so the ECO's utilization before its own cells is 0.44 x 0.86 / 0.82 = 46% at any
size.

The die is a polygon with the L's six corners. The first layout used the plan outline, which
was sized from the estimate. The RTL is frozen as of commit 3d0b9d1 (three parity stages), and
the freeze outline below was derived from the measured area of that RTL. From then on an RTL
change needs a reason from a report, a review finding or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Dimension
     - Plan outline
     - Freeze outline
   * - cell area that sizes it (um2)
     - 7,100 (estimate)
     - 4,381.9 (cells and taps, measured on the plan outline)
   * - bounding box W x H
     - 196.2 x 150.9 um
     - 170.964 x 131.490 um
   * - notch
     - 78.5 x 52.9 um
     - 68.364 x 45.900 um
   * - east arm width (0.60 W)
     - 117.7 um
     - 102.600 um
   * - ECO strip, 0.40 W x 0.10 H above the notch
     - 78.5 x 15.1 um
     - 68.364 x 13.230 um
   * - L area
     - 25,463 um2
     - 19,342 um2
   * - utilization of the L
     - 32.9% placed (8,377 um2)
     - 43.9% placed (8,482 um2)

The specification bounds the die area, taken as the bounding box, to 22,481 um2, the box of the
freeze outline (22,480.1 um2). The framer-growth revision keeps the box and gives up only L area.

The ECO strip holds no macro and no placed cell in the base, which is a hard placement blockage.
Routing blockages cover it on every signal layer but M5, which carries the payload pins, so only
payload wires cross it. No other port is placed on the outer west edge below 0.45 H.

In the framer-growth revision the notch top moves to the strip's top edge (59.130 um), the
payload pins move up with it in the same order, and the straps west of the notch corner end
0.2 um above the new edge. The moved pins lie over the lowest west-arm VSS rail, so that rail's
via stacks keep only their M3 foot, joined on M3 to the stack of the next VSS rail two rows up.
No cell moves, and cells, taps and macros take 48.2% of the new L (run F4). The revision is a script on
the routed base, described in ``eco/README.rst``.

Banks and channels
------------------

The macros are upright, with their pins on one long side on M4, in mirrored pairs whose pin
sides face one vertical channel between them. A channel holds only the read registers of the
lines that face it. Each line's reduction, zero gate and write register sit in a band along the
bank's mouth, because a line's full logic (about 190 um2) would fill a 12 um channel.

About 146 nets a line cross a channel's mouth (64 write data, 64 read data, both addresses and
the enables). Following "Density and congestion control in place and route", section 2.1, a net
takes 1.3 tracks, and the vertical supply is M5 (0.048 um pitch) and M7 (0.064 um pitch), 36.5
tracks/um less about 7% for the grid's via stacks. Section 2.3 of the same reference keeps
demand under 0.7 of supply.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 16 16 16

   * - Channel
     - Nets
     - Width (um)
     - M5 + M7 tracks
     - Nets / tracks
     - With 1.3 tracks a net
   * - one line
     - 146
     - 12
     - 250 + 187
     - 0.33
     - 0.43
   * - two lines
     - 292
     - 13
     - 270 + 203
     - 0.62
     - 0.80
   * - two lines
     - 292
     - 15
     - 312 + 234
     - 0.53
     - 0.69

The one-line channel has wide margin. The two-line channel at 13 um is over 0.7 on M5 and M7
alone, so the two-line channel is 15 um, which keeps M5 and M7 under 0.7.

.. list-table::
   :header-rows: 1
   :widths: 20 14 40 26

   * - Bank
     - Macros
     - Length
     - Edge
   * - north, lane 0
     - 8
     - 8 x 8.36 + 15 + 3 x 12 = 117.9 um
     - north edge, W
   * - south, lane 1
     - 7
     - 7 x 8.36 + 15 + 3 x 12 = 109.5 um
     - east arm, 0.60 W

With 12 um one-line channels and a 2 um halo, the east arm must be at least 111.7 um wide,
so W at least 186.2 um. The measured area at 44% gives W = 171 um, so at RTL freeze the channels
were sized from the mouth budget itself. A channel needs its nets over 0.7 of the M5 and M7
tracks (146 / (36.46 x 0.7) = 5.7 um a line) plus 1.5 um beside each pin edge for the pins'
access vias and M4 stubs, rounded up to a whole micron.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Channel at freeze
     - Width
     - Derivation
   * - two lines, two pin edges
     - 15 um
     - 11.4 + 3.0, rounded up
   * - one line, two pin edges
     - 9 um
     - 5.7 + 3.0, rounded up
   * - L1.1, one pin edge
     - 8 um
     - 5.7 + 1.5, rounded up

The measured cell area of a channel (29.7 um2 a line) then fills at most 29% of its rows. The
halo is 1.5 um, the width of the pin strip. The north bank spans 2.74 to 111.82 um of the north
edge and the south bank 68.58 to 168.22 um of the east arm's 170.96 um, so no macro moved off
its bank. Each macro is placed with an M5 track 12 nm outside its pin edge, and back-to-back
macros stand 56 nm apart, because a track over a pin made the router patch M4 within 24 nm of
the macro's supply stripes.

Pins and regions
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 10 44

   * - Edge
     - Pins
     - Ports
     - Layer
     - Length used
   * - notch top
     - 708
     - payload
     - M5
     - 708 x 2 x 0.048 = 68.0 um
   * - east
     - 770
     - rows
     - M4
     - 770 x 2 x 0.048 = 73.9 um
   * - north, east part
     - 90
     - AHB-Lite, clocks, resets
     - M5
     - 90 x 8 x 0.048 = 34.6 um
   * - outer west, above 0.45 H
     - 25
     - scan
     - M4
     - 25 x 24 x 0.048 = 28.8 um

The M5 and M4 pitch (0.048 um) is from the ASAP7 technology LEF. Every payload pin keeps two M5
tracks. The payload pins sit 0.2 um above the notch top edge, inside the polygon die, and the
payload pin registers sit in the row band just above the strip. North pins skip the places
where the rails' via stacks under the M9 straps reach the edge.

A band of its own along the east edge, above the south bank, holds the row register and its
port buffers, found from the row ports back through their drivers. It is 6.6 um wide, from the
row register's measured 315 um2 at 50% density. The row pins stand beside it at two M4 tracks a
pin, because the last macro of the south bank closes M4 behind it.

The payload pin band runs along the strip's top edge across the notch's width and is 15.12 um
deep, the room that the 1,412 pin and E1 payload registers (0.365 um2 each) take at the
placement density of 0.5. The cells behind the 708 payload pins gave it 8.6 signal pins/um2
placed, against 6.8 for the block, and the global route's overflow. The global placement sees
a partial blockage over the band with a highest density of 60%, which holds the band near 27%
and moves the payload reductions and copies up the arm. The blockage is removed before the
detailed placement, which would otherwise empty the band. The west arm is then placed at 31.8%
against the block's 33.5% (run W2).

Power grid
----------

M9 carries the grid and M1 to M7 the signals. The M1 and M2 followpins (0.018 um wide,
horizontal) join the vertical M9 straps by via stacks at every crossing, and each M9 strap is a
supply pin of the block. M8 carries no strap. Horizontal M8 straps run parallel to the rails,
so a strap there either closes the rails' via stacks under it or puts its vias onto theirs and
breaks the V8 spacing. The stacks use a few cuts and the least metal width on M3 to M7, because
a stack as wide as its strap closes every vertical track under it.

Every macro must lie under at least one strap of each net, whose M4-to-M9 stack joins the
macro's horizontal M4 supply stripes (0.096 um wide, 43 a net). No strap may overhang a macro's
edge, because the grid generator drops the vias of such a strap. The floorplan script takes the
widest pitch from 10.8 um down at which both rules hold, moving a bank east by a few sites
where needed. On the plan outline that is one 1.6 um strap of each net every 8.24 um, and on
the freeze outline every 8.72 um.

Over the register files the stacks take four cuts on V4, V6, V7 and V8, with only M6 held to the
least width, because a file draws all its current through one stack a stripe under each strap.
V5 stays one cut, which is all that the kit's rule makes between minimum-width M5 and M6. A
64x64 file has only 18 stripes a net, so each gets one more 0.48 um strap of each net in the free
gaps over it. With one-cut stacks the 64x64 files dropped 31 and 35 mV. The sign-off run F4
measured 2.13% on VDD and 1.92% on VSS, with each file drawing its Liberty power and the
specification's 3.5 or 2.5 mW.

The limit is 3% static drop on VDD and on VSS, 18.9 mV at 0.63 V. The estimate uses the
platform's RC settings for M1, M2, M4 and the vias, 3.5 mW per 128x64 macro, 2.5 mW per 64x64
(50.5 mW in all) and about 40 mW of logic, and assumes the supply is held at the M9 strap pins.
It was made for a 10.8 um pitch, and the 8.24 um pitch only shortens the spans.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Contribution
     - Logic
     - 128x64 macro
   * - current
     - 1.5 uA/um of rail
     - 5.0 mA, 116 uA a stripe
   * - lateral drop, rail or stripe
     - 0.6 mV mid-span
     - 0.6 to 2.4 mV
   * - via stack
     - 0.4 mV
     - 1.3 mV
   * - planning figure, with local density
     - about 2 mV
     - about 5 mV
   * - limit
     - 18.9 mV
     - 18.9 mV

The macro figures rest on a typical-only macro model and are estimates. After the ECO the straps
over the strip end at its top edge. Release 1.3 keeps this grid and takes higher register file
currents (section Speed grade at 1.2 GHz).

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a ``clk`` stage has 1000 ps less 30 ps of uncertainty,
with 5% derates on cells and nets and 10% on the macros, which have only a typical Liberty view.
The macro read is 218 ps typical and 240 ps derated, and the macro setup and hold are 50 ps
typical. Figures that involve a macro are estimates. The block is one level, so flat timing
across a hierarchy does not apply.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Path
     - Content
     - Planned (ps)
     - Budget (ps)
   * - E0 to E1, read
     - macro read 240, wire 20, setup 30, less the 60 ps early macro clock
     - about 230
     - 970
   * - E1 to E2, old group
     - clock to output 70, six XOR levels 270, 60 um of wire 30, zero gate 30, setup 30
     - about 430
     - 970
   * - E1 to E2, payload
     - clock to output 70, 150 um of wire 70, nine XOR levels 405, setup 30
     - about 575
     - 970
   * - E2 to E3, combine
     - clock to output 70, 150 um of wire 70, three XOR levels 135, setup 30
     - about 305
     - 970
   * - E3 to E4, row
     - clock to output 70, 240 um of wire 110, error insertion 45, fanout 40, setup 30
     - about 295
     - 970
   * - E4 to E5, write
     - clock to output 70, 150 um of wire 70, macro setup 55, plus the 60 ps early macro clock
     - about 255
     - 970
   * - ``pl_data``, ``pl_valid`` in
     - input buffer, wire to the pin register or the first clock gate
     - about 200
     - 620 (350 outside)
   * - ``pl_ready``, ``row_*`` out
     - clock to output 70, port buffer and wire (10 fF on rows)
     - about 130
     - 620 / 470 (350 / 500 outside)
   * - AHB in and out
     - one register stage each way in the north-east corner
     - about 200
     - 1,325 (1,100 outside)
   * - scan ports (shift)
     - 40% of 10 ns outside
     - small
     - about 5,900

The planned figures include the 5% derate and are estimates until routing. With two stages the
E2-to-E3 path carries both the combine and the row. The longest input path runs from
``pl_valid`` through the row counter to the sequencer's read-address registers, 14 logic levels
at synthesis. Placed timing with scan flops, clock gates, OCV and uncertainty must be within 5%
of the period before routing starts. ``rst_n`` is bounded by a 1.0 ns maximum delay to the
first synchronizer stage. SLVT cells are limited to 32% of all cells. Release 1.3 has a budget of
its own at 833 ps (section Speed grade at 1.2 GHz).

Hold margins
------------

The flow repairs hold at the fast corner after the clock tree and after global route, to a
margin above the 8 ps uncertainty. Releases 1.0 and 1.1 use 10 ps for every endpoint. The margin
must cover what the flow's estimate misses against sign-off, which times the routed layout with
extracted parasitics, 5% derates and port budgets counted from the mean clock arrival. From
release 1.2 on, it is set for each class of endpoint from the largest difference between the
flow's hold slack after repair and sign-off's on the same endpoints, among the endpoints that the
flow left within 20 ps of its margin. The framer-growth ECO reroutes the payload nets and moves
their pin registers' clock leaves, so the payload inputs' margin also covers the largest loss of
hold slack that the ECO causes on a payload bit.

An endpoint takes the class of its worst hold path. A path from ``pl_data`` or ``pl_valid`` ends
at a payload input, and a path from an AHB-Lite input at an AHB-Lite input. A scan input pin, or
a path from ``scan_in`` or ``scan_en``, is a scan input. A register file pin is a class of its
own, and every other flop or clock gate input is flop to flop.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 18 16

   * - Class
     - Endpoints
     - Flow less sign-off, worst (ps)
     - ECO loss, worst bit (ps)
     - Margin (ps)
   * - payload input
     - 733
     - +3.7
     - 15.9
     - 20
   * - scan input
     - 6,239
     - +11.5
     -
     - 12
   * - flop to flop
     - 5,487
     - +11.3
     -
     - 12
   * - register file pin
     - 1,196
     - +5.7
     -
     - 6
   * - AHB-Lite input
     - 42
     - +3.3
     -
     - 4

The figures come from run M1 on the release 1.1 layouts of run V2. The flow's slack is that of
the global route stage, and sign-off's is the worse of the func and shift modes at FF. Each
difference is the worse of the base and the framer-growth revision, and each margin is rounded up
to a whole picosecond. The payload inputs' margin adds the base's difference to the loss of
``pl_data[306]`` between the two revisions at sign-off. The median bit loses 4.4 ps and
``pl_data[370]`` 8.7 ps. Scan and flop-to-flop endpoints need more than the 10 ps used so far,
because sign-off finds up to 11.5 ps less slack than the flow on some of them, and payload inputs
need less on the base and more after the ECO.

Release 1.3 derives its margins again by the same rule, from the two release 1.2 layouts, the
base and its framer-growth revision. The flow's slack is that of the release 1.2 flow's global
route stage, and sign-off's is the worse of the func and shift modes at FF. Only endpoints that
the flow left within 20 ps of their class's release 1.2 margin count. Each difference is the worse
of the two revisions, and the payload inputs' margin adds the largest loss of hold slack on a
payload bit between the two revisions at sign-off. Each margin is rounded up to a whole
picosecond. The hold checks and their 8 ps uncertainty do not change with the ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 18 16

   * - Class, release 1.3
     - Endpoints
     - Flow less sign-off, worst (ps)
     - ECO loss, worst bit (ps)
     - Margin (ps)
   * - payload input
     - 732
     - +7.8 base, +11.7 framer growth
     - 9.7
     - 18
   * - scan input
     - 6,247
     - +11.0
     -
     - 12
   * - flop to flop
     - 5,484
     - +10.3
     -
     - 11
   * - register file pin
     - 1,196
     - +9.0
     -
     - 9
   * - AHB-Lite input
     - 52
     - +3.0
     -
     - 3

The figures come from run G1 on the release 1.2 layouts of run V3's scripts. The payload inputs'
margin adds the base's difference to the loss of ``pl_data[330]``. Register file pins need 3 ps
more than in release 1.2 and AHB-Lite inputs 1 ps less.

Hold repair
-----------

Releases 1.0 and 1.1 repair setup and hold together, in the stock call after the clock tree and
after global route, with ``BUFx2`` and ``BUFx4`` alone, because the platform's pattern for ``xp``
cells also bars the delay cells. Release 1.2 repairs them apart in its own stage scripts, in the
same places:

#. The register files' clock branches are placed ahead of the flops as in release 1.0.
#. The payload pin registers' clock gate is compared with the mean clock arrival of the ``clk``
   flops at FF. Registers within 5 ps of the mean, about the spread of one leaf, are taken as at
   the mean. Otherwise the gate is tried on each net up its branch, and moved to the one at which
   the registers land nearest the mean, but only if the input paths and the pin-to-payload paths
   then need less hold delay together. In release 1.2 the pin registers sit 2.2 ps before the
   mean after the tree, and the gate stays on its leaf.
#. The scan chains are stitched again (see Modes and scan).
#. Setup is repaired with the delay cells barred.
#. The ends that ``pl_valid`` reaches get their hold delay in front of their own pins, after the
   fanout splits, and the nets of that fanout are then kept from the general hold repair. The
   path through the row counter's increment into the sequencer's decode therefore carries no
   hold delay. A sequencer end short of the margin stops the flow, because no delay can mend it
   off that path.
#. Hold is repaired to the flop and scan margin with ``HB3xp67`` and ``HB4xp67`` in RVT and LVT
   freed for that call alone, never in SLVT. The payload and AHB-Lite inputs take their own margin
   as a minimum input delay shifted by the difference, and the register file pins as a hold
   uncertainty of 8 ps plus the difference, for that call only. Ends that already meet their
   margin get no padding.

The router's setup repair also mends the hold misses below zero that it meets, with the cells
that setup may use. On the release 1.2 base it added 83 such cells, all ``BUFx2`` and ``BUFx4``.

Speed grade at 1.2 GHz
======================

Release 1.3 is a faster speed grade of the release 1.1 function, the RTL with the handshake
patch, unchanged. ``clk`` runs at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, and every other target
of the specification stays as it is. The grade has two revisions. ``cibch_tx_1200`` is a new
implementation on the frozen base outline, and ``cibch_tx_eco_1200`` is the framer-growth ECO
on its routed database. Releases 1.1 and 1.2 stay at 1.0 GHz as the sections above give them.

The testbench is that of release 1.1 and holds payload to row at exactly 4 cycles. Its sign-off
runs take ``clk`` at 0.833 ns, and the two handshake sweeps step through every clock pair of
release 1.1 and then ``clk`` at 0.833 ns against ``hclk`` at 2.5 and 10 ns
(``tests/cases/clock_pairs_1200.txt``). ``clk`` at 0.833 ns against ``hclk`` at 2.5 ns is a
ratio of 3.0, inside the ratios that release 1.1 covers, so only the handshake's lower bound on
``clk`` moves, to 0.833 ns (section Access lengths and reset waits).

Since release 1.3.1 the testbench places every ``clk`` edge at its origin plus a whole number
of half periods, rounded once to its 1 ps time step, so that no period drifts off the edge
count, and a run fails when an edge lies more than 0.5 ps from its counted time. The earlier
testbench rounded each half period on its own, and its clock ran at 0.834 ns when given
0.833 ns (review finding R1.3.1-1).

Clocks and ports
----------------

The grade's constraints differ from those of releases 1.0 to 1.2 only in the functional ``clk``
period and the bounds tied to it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Constraint
     - Releases 1.0 to 1.2
     - Release 1.3
   * - ``clk`` period, func
     - 1.0 ns
     - 0.833 ns
   * - ``clk`` uncertainty
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
   * - ``hclk`` period, func
     - 2.5 ns
     - 2.5 ns
   * - both clocks, shift
     - 10 ns
     - 10 ns
   * - crossings between ``clk`` and ``hclk``, both modes
     - 1.0 ns maximum delay
     - 833 ps maximum delay
   * - ``rst_n`` to the first synchronizer stage
     - 1.0 ns maximum delay
     - 833 ps maximum delay
   * - payload ports, outside
     - 350 ps in and out
     - 350 ps in and out
   * - row ports, outside
     - 500 ps, 10 fF
     - 500 ps, 10 fF
   * - AHB-Lite ports, outside
     - 1.1 ns each way
     - 1.1 ns each way
   * - scan ports, outside
     - 40% of their clock's period
     - 40% of their clock's period
   * - block's share of a payload input, before uncertainty
     - 650 ps
     - 483 ps
   * - block's share of a row output, before uncertainty
     - 500 ps
     - 333 ps
   * - registers on port paths, from the mean clock arrival
     - 50 ps
     - 41.7 ps

The uncertainty stays because jitter and the skew allowance do not shrink with the period. The
port budgets are absolute, because the framer's output path and the wire to the mapper do not
shrink with the block's clock, so the block's share of a payload or row path loses the whole
167 ps. The crossings and ``rst_n`` stay bounded to one ``clk`` period.

The sign-off holds every register on a port path within the larger of 5% of the period and
30 ps of the mean clock arrival from which the port budgets count, which is 41.7 ps at 833 ps.
The payload pin registers, the row registers and ``pl_ready``'s register are checked against that
bar after the clock tree, at SS and at FF.

Timing budget at 833 ps
-----------------------

The budget is derived as for 1.0 GHz (section Timing budget). At SS a ``clk`` stage has 833 ps
less 30 ps of uncertainty, with 5% derates on cells and nets and 10% on the register files,
which have only a typical Liberty view. The register file read is 218 ps typical and 240 ps
derated, and figures that involve a register file are estimates. The planned figures are those
of the 1.0 GHz budget.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Path
     - Content
     - Planned (ps)
     - Budget (ps)
   * - E0 to E1, read
     - macro read 240, wire 20, setup 30, less the 60 ps early macro clock
     - about 230
     - 803
   * - E1 to E2, old group
     - clock to output 70, six XOR levels 270, 60 um of wire 30, zero gate 30, setup 30
     - about 430
     - 803
   * - E1 to E2, payload
     - clock to output 70, 150 um of wire 70, nine XOR levels 405, setup 30
     - about 575
     - 803
   * - E2 to E3, combine
     - clock to output 70, 150 um of wire 70, three XOR levels 135, setup 30
     - about 305
     - 803
   * - E3 to E4, row
     - clock to output 70, 240 um of wire 110 (M4 and M6), error insertion 45, fanout 40,
       setup 30
     - about 295
     - 803
   * - E4 to E5, write
     - clock to output 70, 150 um of wire 70, macro setup 55, plus the 60 ps early macro clock
     - about 255
     - 803
   * - ``pl_data``, ``pl_valid`` in
     - input buffer, wire to the pin register or the first clock gate
     - about 200
     - 453 (350 outside)
   * - ``pl_ready``, ``row_*`` out
     - clock to output 70, port buffer and wire (10 fF on rows)
     - about 130
     - 453 / 303 (350 / 500 outside)
   * - AHB in and out
     - one register stage each way in the north-east corner
     - about 200
     - 1,325 (1,100 outside)
   * - scan ports (shift)
     - 40% of 10 ns outside
     - small
     - about 5,900

The planned figures include the 5% derate and are estimates until routing. In the routed
release 1.2 layouts the E1-to-E2 payload stage took 846 ps of data delay, 9 ps of it in wire delay,
and held the worst path (run G1). Synthesized and laid out at 833 ps its worst path takes 706 ps,
4.4 ps of it in wire delay (run E). The register file read, write and address paths keep over 500 ps to spare.
The longest input path, from ``pl_valid`` through the row counter's increment to the sequencer's
read-address and read-enable registers, has 453 ps. Placed timing with scan flops, clock gates,
OCV and uncertainty must be within 5% of the period (41.7 ps) before routing starts.

Implementation
--------------

The grade is built with the release 1.2 flow, with synthesis, placement and repair aimed at
833 ps. The floorplan, register file placement, pins, blockages, power grid and scan chains are
those of release 1.2. Synthesis takes the grade's constraints, and the flow differs from release
1.2's in three settings:

* The flow leaves ``scan_en`` free so that it repairs the shift paths' hold. At 833 ps the
  setup paths from ``scan_en``, which carry 40% of the period as input delay, would miss by up
  to 128 ps in the ``hclk`` corner, on paths that no sign-off mode times at the functional
  clock. The grade's SDC leaves them out of the flow in the branch that only the flow reaches.
* The hold margins are those of section Hold margins for release 1.3.
* After the repairs of the tree, an input port whose net feeds anything but one buffer or hold
  delay cell gets a buffer in front of its loads, which later repairs keep.

The plan's three placement rules for the path classes short of time at 833 ps were each judged
at placement and after global route by the failing endpoints of each class:

* Each lane's E1 payload registers at the input end of its payload reduction (review finding
  R1.3-1) was tried as a placement step and left out. In the grade's netlist the E1-to-E2 paths
  carry under 10 ps of wire delay, and the move lengthened the pin-to-E1 wire fourfold and cost
  the payload class slack at placement and at the end.
* The row counter beside the pin band and the decode's fanout buffered by bank were not needed,
  because the ``pl_valid`` class closes with over 40 ps. No path report gives a reason for the
  restructured decode.
* The east-west legs into the row register need no layer rule. The M6 tracks left at the cut
  into the east arm, after the grid's stacks, are counted against the nets that cross it (review
  finding R1.3-5) on the grade's base, and the row register's class keeps over 150 ps.

Setup is repaired with LVT and SLVT cells, and SLVT stays at or below 32% of cells. Hold is
repaired as in release 1.2 (section Hold repair).

The framer-growth ECO runs on the grade's base with the targets of the framer-growth revision at
833 ps. It keeps the logic equivalent to the frozen RTL and the macros outside the strip in
place, moves or resizes at most 15% of standard cells, repairs the clock tree without rebuilding
it and meets every target at about 47% utilization. As in release 1.2 it may repair hold on the
payload nets that it reroutes, within those 15%. The ECO moves no logic cell, but its rerouted
nets and clock leaves took setup slack from the worst path in release 1.2, and sizing inside the
ECO cannot win that back across a reduction tree whose launch clock moved. A grade base is
therefore accepted only when the ECO, run on it as a trial, meets 833 ps (review finding
R1.3-2). The base needs at least the setup slack that the ECO took in release 1.2, plus a margin,
on the paths launched or captured on the leaves and nets that the ECO reroutes.

Power
-----

The register files draw power in proportion to their clock, so the grade's static drop takes
4.2 mW per 128x64 file and 3.0 mW per 64x64, 60.6 mW in all. The limit stays 3% on each rail.
With every current of the planning table in section Power grid scaled by 1.2, a 128x64 file's
planning figure is about 6 mV and the logic's about 2.4 mV, against 18.9 mV. The grid therefore
stays as it is unless the grade's drop exceeds the limit.

Power at TT on the workload at 1.2 GHz is reported by group, as in release 1.2, and has no
limit.

RTL changes
-----------

The grade is closed in the implementation with the existing stages. Payload to row stays at exactly
4 cycles, as the testbench holds it, and a further parity stage would take the one cycle that the
flop lines' loop has to spare (section Parity loop). The RTL is changed only for a path class that
a path report of the placed design shows cannot close by cell choice, sizing and placement, and
that report is the change's reason (review finding R1.3-4). The placement of the E1 payload
registers is tried first. Such a change moves or restructures logic within the existing stages,
keeps every port and the read and write cycle of every line, and is a patch applied to a copy as in
release 1.1. The change held in reserve for the ``pl_valid`` class computes the decode for both
values of ``pl_valid`` and selects on it last, and keeps its registers.

A patched copy becomes the reference RTL of both grade revisions and of the ECO's frozen logic.
The patch is proven against the release 1.1 RTL by register correspondence where the registers
correspond and by a sequential method where they do not. A part that no method proves stays open
in the sign-off's pending list with its reason, and the testbench covers its function.

Spare cells and metal-only ECO
==============================

Up to release 1.3 every revision changed its base layers, so a late fix needed a full set of
masks. Release 1.4 adds a base that carries spare cells and then makes two late functional
changes on it by metal alone, with the cells, their places, the fill and the taps exactly as
built. The spares are there for metal fixes after tape-out. They are not there to bring the
block toward its planned size. Releases 1.2 and 1.3 stay as they are, and the 1.2 GHz grade keeps
the release 1.1 function.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Revision
     - Built as
     - Function
   * - ``cibch_tx_1_4``
     - the release 1.2 synthesis, flow, floorplan, grid and hold plan, with a stage after global
       placement that creates the spare cells
     - release 1.1
   * - ``cibch_tx_eco_1_4``
     - the framer-growth ECO on the routed database of ``cibch_tx_1_4``, with release 1.2's
       targets
     - release 1.1
   * - ``cibch_tx_1_4_metal``
     - the metal-only ECO on the routed database of ``cibch_tx_1_4``
     - release 1.4
   * - ``cibch_tx_eco_1_4_metal``
     - the metal-only ECO on the routed database of ``cibch_tx_eco_1_4``
     - release 1.4

All four are held to the limits of releases 1.0 to 1.2 at 1.0 GHz, and their modes, clocks and
ports are those of release 1.1. The two spare-cell revisions are called the base revisions
below.

Spare-cell grid
---------------

A cluster of spares must lie within 15 um of every logic cell, measured as the Manhattan
distance from the cell's centre to the centre of the cluster's bounding box. Logic cells are all
placed standard cells but the clusters' own cells, taps and fillers. The clusters stand on a grid over
the standard-cell area, which is the rows' area of the freeze outline (18,406 um2) less the
macros and their 1.5 um halos, 13,107 um2. The strip and the notch hold no rows.

The grid has a pitch p of 15 um in x and in y, and alternate rows are offset by p/2. With
Manhattan distance a square grid of pitch p leaves the centre of each square p away from all
four of its points, so a square grid of 15 um would meet the limit only with every cluster
exactly on its point. In the staggered grid, take a location between two rows, a along x from
the nearest point of the lower row (a from 0 to p/2) and y above it. It lies a + y from that
point and p/2 - a + p - y from the nearest point of the upper row. The nearer of the two is
farthest where they are equal, at 0.75 p for every a. The farthest location is therefore
11.25 um from the grid, and the other 3.75 um are left for the legalizer, which moves a
cluster's cells off their point.

Each point of the grid serves p x p = 225 um2, so the standard-cell area takes 13,107 / 225 = 58
clusters. A point that falls in the strip, the notch, a macro or its halo gets none. The grid
alone does not reach the macro channels. A one-line channel is open 6 um wide between its halos
(5 um for L1.1, 12 um for the two-line channels), against 7.5 um between the columns of
alternate rows. On a 0.25 um step of the grid's phase in x and y, 3,480 of 3,600 phases miss at
least one of the eight channels, and the far end of a channel lies about 35 um from the grid
outside the bank's mouth. One more cluster in the far half of each channel, as first planned,
still leaves cells 19.7 um (modelled on the release 1.2 placement) to 21.1 um (measured on the
spare-cell base) from the nearest cluster, because a grid row that crosses a channel finds no
free point in it. Each channel therefore holds two clusters on its centre line, one in each half,
where the two grid rows that cross its bank meet it, in place of the grid points that fall in
it. The grid keeps 57 points outside the channels, so the base revisions hold 73 clusters.

Cluster contents
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell (RVT)
     - Count
     - Connection
   * - ``NAND2x1``
     - 2
     - inputs on the cluster's TIELO, output open
   * - ``NOR2x1``
     - 2
     - inputs on TIELO, output open
   * - ``AND2x2``
     - 1
     - inputs on TIELO, output open
   * - ``OR2x2``
     - 1
     - inputs on TIELO, output open
   * - ``INVx1``
     - 2
     - input on TIELO, output open
   * - ``AOI22x1``
     - 1
     - inputs on TIELO, output open
   * - ``OAI22x1``
     - 1
     - inputs on TIELO, output open
   * - ``XOR2x1``
     - 1
     - inputs on TIELO, output open
   * - ``BUFx4``
     - 1
     - input on TIELO, output open
   * - ``SDFHx1``
     - 1
     - D on TIELO, SI and QN on a core chain, SE on ``scan_en``, clock from the ``clk`` tree
   * - ``TIELOx1``
     - 1
     - drives every spare input and the spare D of its cluster
   * - ``TIEHIx1``
     - 1
     - output open, for a fix that needs a constant 1

A cluster holds 13 spares and two tie cells, all RVT (``_ASAP7_75t_R``), 6.05 um of row and
1.63 um2 in all. Every input is tied, so that none floats and any of them can be moved to a
signal by metal alone. The spare gates and the tie cells are dont_touch, so that no repair sizes, removes
or uses them. The database refuses a connection change on a pin of a dont_touch instance, so an
ECO lifts dont_touch on each spare that it takes and sets it again after it has reconnected the
spare.

The spare flop is left free, because a dont_touch flop stops the clock tree builder. It is a
scan flop like every other. It is clocked by ``clk`` from the tree, has SE on ``scan_en``, and
is stitched into one of the eleven core chains, so that full scan and the chain checks count it.
The placement stitch inserts each where it adds least wire, at most eight to a chain, and the
chains are stitched again by clock leaf after the tree as in release 1.2.
It shifts like any flop and captures 0 from its tied D. A fix that uses a spare flop moves its D
from the tie to the signal and loads its QN, and needs no new clock wire and no new chain. With
73 spare flops the core chains hold 568 or 569 flops each, and chain 11 keeps its 69. The
clusters are fixed in place once the tree is legalized, because the hold buffers' legalization
would otherwise pull a cluster apart.

Count and checks
----------------

The plan's estimate of about 66 clusters was corrected to the 73 that the channels need. They hold
949 spares and 146 tie cells, 1,095 cells and 119.2 um2 in all, 4.2% of the base's placed cells.

Release 1.2's limits of at most 27,100 placed cells and at most 1,866 hold buffers apply to the
base revisions counted without the spares and their tie cells, and both counts are also given
with them. The spare ``BUFx4`` is a type that hold repair also uses, so a count of hold buffers
by cell type must leave the spares out. Cell area, power and setup slack are reported beside
release 1.2's, with the spares' share.

A check lists every cluster with its place and its cells, and fails unless all of these hold on
both base revisions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - distance
     - The largest Manhattan distance from a logic cell to the nearest cluster is at most 15 um.
   * - ties
     - Every spare gate input and every spare D reaches a tie cell.
   * - spare flops
     - Every spare flop is on a core chain and has SE on ``scan_en``.
   * - count
     - Every cluster holds the cells of the table above, and the count of clusters is reported.

The check must be seen to fail once on a layout with one cluster taken out. The framer-growth ECO
has no placement step, and no cluster lies in its strip, so it moves no spare, which the check
confirms by comparing every spare's cell and place with the base.

Late changes
------------

The metal-only revisions change two behaviours of release 1.1. The interface specification
gives both as seen at the ports, with their outcomes where a request meets a row at one edge.

Error insertion on the period start
    An ERRINJ request inverts ``row_data[P]`` once, in the next row that leaves with
    ``row_period_start`` = 1, and not in the next row. A receiver's test counts the corrections
    in each interleaver period and must find the inserted error in a known row.
    STATUS.ERR_PENDING stays 1 until that row leaves. A request that reaches the core while one
    waits replaces the position, a core reset drops a waiting insertion, a fabric reset keeps
    it, and HOLD and gaps in traffic keep it waiting. In the core control the pending flag's
    clear term and the insertion mask's enable both take ``period_start`` of the row that is
    loaded at the same edge. The flag's set term keeps its priority over the clear term, so a
    request taken at the edge that loads a period-start row waits a whole period.

No row load at a core reset's first edge
    In release 1.1 the row register's clock gate opens on the last stage's valid bit alone, so a
    row that has reached the last stage at the first edge of a core reset is loaded into
    ``row_data`` while ``row_valid`` stays 0. The gate's enable takes NOT core reset as well, so
    ``row_data`` changes only with a row that is sent. Scan shift is unaffected, because the
    gate's SE pin is on ``scan_en``.

The RTL change is a patch applied on top of the release 1.1 patch, and the patched RTL,
synthesized again, is the reference of the metal-only revisions' equivalence check. The
testbench change is a patch on top of the release 1.1 testbench patch, written from this
specification and the reference model. It covers an insertion requested in mid-period, a request
and a replacing request at the edge of a period-start row, a replacement while one waits, a core
reset and a fabric reset while one waits, HOLD while one waits, an access in the first cycle
after each reset ends, and a core reset in mid-traffic with a row at the last stage. Its new
checks must fail on the release 1.1 RTL and pass on the patched RTL at 1.0 ns and at the clock
pairs of release 1.1.

Metal-only method
-----------------

The metal-only ECO is a script on the routed database of each base revision. It finds the change
sites by query and takes the nearest free spares of the types that it needs. It lifts dont_touch
on those spares, moves their inputs from the tie net to the signals, splits the old nets, and
sets dont_touch again. The mask enable's path runs from the row counter to the 768 row registers,
so the timing of the paths through the changed pins is read on the base before the spares are
chosen.

Synthesis merges the row counter's zero compare into the logic of ``row_period_start``, and no
net of the netlist carries ``period_start`` alone. The fix therefore builds the compare again
from the counter bits' outputs and an existing AND of four of them, with four spare gates and a
spare ``BUFx4`` that repeats it to the gates that use it. The mask enable then takes two gates
(one for each polarity of the pending flag that the mask decode reads), the row register's gate
one NOR2 of NOT ``stage_valid`` and the core reset, and the pending flag three gates that hold it
where a row that starts no period is loaded. That is 11 spares in three clusters, where the plan
had estimated about three.

Only the masks of V1 to V4 and M2 to M5 may change, because each changed mask is a new reticle.
M1, V5, M6 to M9 and their vias stay as built, and so do every cell and its place, the fill and
the taps. Every pin is on M1, so a new connection needs a via from M1 to M2 on the pin. Its M1
enclosure must lie inside the cell's M1, so that the M1 mask is unchanged, and a check compares
every via to M1 that differs from the base with the cells' M1. The changed nets are routed in a session of their own, read from the routed DEF, in
which every other net is held as special wiring, on M2 to M5 only, and their wiring is then
spliced into the patched DEF. A net that loses a pin and has wiring above M5, or keeps no load,
is cut back to its remaining pins instead. The router left to itself also reroutes neighbours and clock
leaves. In the framer-growth ECO of run F4 it touched 783 nets, one of them a pin register
bank's clock leaf whose capture clock moved 3.3 ps, more than the worst hold slack of the
release 1.2 base (+2.5 ps).

A path that misses after the ECO is mended by metal alone, with another spare (a spare ``BUFx4``
as a repeater or a hold delay) or another route, never with a new or resized cell. Each
metal-only revision's frozen table keeps the base layers, the placement, the clock tree, the pins,
the outline and the layers M1, V5, M6, V6, M7, V7, M8, V8 and M9 of its base revision. It holds
the rerouted nets to the nets that the change connects, and the cells added, removed, moved and
resized to 0. Logic is checked against the patched RTL, and every target of the specification is
met at 1.0 GHz with the hold and setup analysis of the base.

Rectangular derivative
======================

A second chip places the block with the framer against its west edge and the symbol mapper across
the die to the east. Its floor plan has no room for a notch and is short of area. Release 1.5 is a
derivative for that chip, ``cibch_tx_rect``, which carries the function of the metal-only revisions
of release 1.4 on a rectangle at 1.0 GHz. It is a new implementation, not an ECO. The L revisions of
every earlier release stay as they are and still build, and the derivative has no framer-growth
revision, because it has no notch.

The function is release 1.1's handshake with the two changes of release 1.4, an error insertion that
waits for the next period-start row and no row load at the first edge of a core reset (section Late
changes). The RTL is a copy of the frozen RTL with the release 1.1 and release 1.4 patches applied.
The derivative is laid out from that copy's own synthesis, the netlist that is also the reference of
the metal-only revisions' equivalence check, and it is checked with the release 1.4 testbench,
unchanged. Modes, clocks, port names and port budgets are those of release 1.1.

The flow is release 1.2's: synthesis, the hold margins by endpoint class of section Hold margins,
setup and hold repaired in separate calls, and no hold delay on the paths from ``pl_valid`` into the
sequencer (section Hold repair). The payload inputs' hold margin is 8 ps, because without a
framer-growth ECO it covers only the flow's difference from sign-off, at most 7.8 ps on a base
(section Hold margins). Release 1.4's spare-cell stage follows global placement. What changes is
the floorplan below, which a script derives by the rules of this section. The derivation first ran
from the routed cell area of the release 1.4 spare-cell base (run V7). The outline was then fixed
from the cells of the derivative's own routed trial (run P9).

Outline by region density
-------------------------

The die is sized by the density of its regions, not by an average utilization. An average over the
whole die counts the macro channels, whose open floor holds only the read registers, so the logic
outside them would stand denser than the average shows. The
floor outside the channels is therefore budgeted at 41.6% placed, the density at which the release
1.0 payload pin band still routed. That band held 8.6 signal pins/um2 placed and reached 51.8% and
10.8 pins/um2 after the global route's repairs, with two gcells still overflowing (run W0). The die
area is (A_c - A_ch) / 0.416 + A_open + A_macro, the cells outside the channels at that density plus
the channels' open floor and the register files with their halos. W/H is 1.1. It gives the band
between the banks the most floor at which both banks still fit between the west column and the row
band. H is snapped to the row grid and W to the site grid.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - cells A_c, spares and taps included, fill left out (routed trial, run P9)
     - 4,736.3 um2
   * - cells in the channels A_ch (same layout)
     - 458.0 um2
   * - channels' open floor A_open
     - 1,983 um2
   * - register files with their halos A_macro
     - 5,318 um2
   * - die, W x H
     - 139.158 x 126.360 um (W/H 1.101)
   * - die area
     - 17,584 um2
   * - limit on the die area
     - 17,800 um2
   * - utilization, with 4,119.8 um2 of macros
     - 50.4%

In run P9 the channels held only their read registers and selects, as placement regions. They
no longer do (section West column, channels and regions), and the outline was kept as run P9 fixed
it. The limit is the specification's only change for the derivative. The first derivation, from the
release 1.4 base's 4,565.1 um2 and 297 um2 estimated for the channels, gave 138.942 x 126.360 um. A
cell area above the budget is cut by repair rather than met with a larger die, and utilization is
reported on the routed layout.

Banks and the band between them
-------------------------------

Payload enters from the west, both parity lanes sit in a band between the two banks, and rows leave
east. Data crosses the block in a straight line, and the parity's fan-back to each line crosses only
that band. Lane 0's eight register files form the north bank along the north edge and lane 1's seven
the south bank along the south edge. Each bank keeps the L's order, mirrored pairs, slot rule,
channel widths and 1.5 um halos (section Banks and channels). Both banks stand between a west column
15 um wide and the row band, so that no register file reaches the west or east edge and both edges
are free for pins over their whole height.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Bank
     - Channels, west to east
     - Along x (um)
     - Along y (um)
   * - north, lane 0
     - L0.1 + L0.2 15 um, L0.3 9 um, L0.4 9 um, L0.5 9 um
     - 16.500 to 125.552
     - 92.736 to 126.352
   * - south, lane 1
     - L1.2 + L1.3 15 um, L1.4 9 um, L1.5 9 um, L1.1 8.816 um
     - 16.500 to 116.960
     - 0 to 33.600

The channel of L1.1 has one pin edge and starts at 8 um. The derivation widens it by 0.816 um (17 M5
pitches), the least widening at which the 64x64 file beside it lies under a strap phase that leaves
room for its two added straps (section Straps over the band).

The row register and its port buffers keep a band of their own along the east edge, found from the
row ports back through their drivers as in the L. The band runs over the die's full height, because
both banks end west of it. Its width is the 335.0 um2 that its region held in the first routed
trials (runs P3 and P4) at the block's planned density (A_c over the die less A_macro, 38.6%),
rounded up to the site grid, which gives 6.912 um from x = 132.246 um.

The band between the banks is 117.2 x 56.1 um, from the west column to the row band and between the
banks' halos. It holds each lane's E1 registers, payload reduction and combiner, the flop lines
L0.0 and L1.0, the partial registers, and the part of the old-group reductions and write registers
that the channels leave. The placer may spread that
logic into the west column and the open floor at the east ends of the banks. The longest one-cycle
wire, from the west end of the band through a combiner to the row register, is about 130 um,
against about 240 um in the L.

Pin edges
---------

Each interface has one edge. The interface specification, section Rectangular derivative, gives the
span of each group and the order of its pins.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 8 12 24

   * - Ports
     - Pins
     - Edge
     - Layer
     - Pitch (um)
     - Length used
   * - payload
     - 708
     - west, centred on the band
     - M4
     - 0.096
     - 708 x 2 x 0.048 = 68.0 um
   * - rows
     - 770
     - east, centred on the band
     - M4
     - 0.096
     - 770 x 2 x 0.048 = 73.9 um
   * - AHB-Lite, clocks, resets
     - 90
     - north, west of the north bank
     - M5
     - 0.096
     - 90 x 2 x 0.048 = 8.6 um, and the places that the straps take
   * - scan
     - 25
     - south, west of the south bank
     - M5
     - 0.384
     - 25 x 8 x 0.048 = 9.6 um, and the places that the straps take

The payload and row pins keep two M4 tracks each, as the L's row pins do. On the west edge lane 1's
payload bits stand below ``pl_valid`` and ``pl_ready`` and lane 0's above them, and on the east edge
lane 1's row bits stand below ``row_valid`` and ``row_period_start`` and lane 0's above, so that
each lane's bits face its own bank. The north and south pins skip every place within 0.4 um of a
strap's centre, where the rails' via stacks under the M9 straps reach the edge.

The AHB-Lite, clock and reset pins stand west of the north bank, above the west column. East of the
bank the row band leaves about 5 um of edge, which the 90 pins do not fit once they pass by the
strap stacks, while the west end offers 12.5 um. The scan pins stand west of the south bank, at the
west ends of the chains and as near the slave's flops as that edge allows. ``scan_en`` reaches
every flop within 40% of the period counted from the mean clock arrival, and the slave's flops on
the short ``hclk`` tree take it earliest. With the scan pins east of the south bank that path
had 2.9 ps of slack at global route (run P2). The AHB-Lite slave, its synchronizers and the core
control have no region, so the west column's density counts whatever part of them the placer puts
beside these pins.

West column, channels and regions
---------------------------------

The 706 payload pin registers (257.4 um2) form a placement region over the whole west column,
15 um wide and the die's height, found from the payload ports by query. They take 13.6% of its
1,895 um2 before their hold buffers, where the L's pin band was placed at 41.6% and reached 51.8%
after repair (run W0). The region keeps every other cell out, so it serves the global placement
alone and is removed after it, and the port buffers, the tree and the hold cells may then stand in
the column. The partial blockage of the L's pin band (section Pins and regions) is left out,
because the column ends well under the block.

The E1 payload registers are not in the column. Spread over the column's height with the pin
registers, each E1 register's output, which toggles with the payload and feeds its lane's
reduction, climbed to the band and left the workload's power 0.9 mW over its goal (run P12). Free,
they stand at their lanes' reductions, as the grade's placement trial had them (run B1), and each
bit crosses to the band once, on the pin register's single load, in the pin-to-E1 stage, which has
most of its period to spare.

The channels are not regions either. Held to their read registers, the channels' read data fanned
out to reductions at the bank mouths, which took 757 cells and 0.8 mW more than with the channels
free (run P12). The channels then hold part of each line's reduction and write register, and they
place denser than the block (``signoff/pending``). Global placement holds each bin to the stock
density of 0.50, and a partial blockage holds the band to the block's planned density of 38.6%.

The flow reports the cell density and pin density of each region after placement and after the
global route, with the global route's overflow. The west column, the band, the row band and each
channel are held to the block's density after the global route.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - ``west_column``
     - 0 to 15.00
     - 0 to 126.36
     - payload pin registers
   * - ``band``
     - 15.00 to 132.25
     - 35.10 to 91.24
     - the lanes' logic
   * - ``row_band``
     - 132.25 to 139.16
     - 0 to 126.36
     - row register and port buffers
   * - ``north_end``
     - 127.05 to 132.25
     - 91.24 to 126.36
     - open floor east of the north bank
   * - ``south_end``
     - 118.46 to 132.25
     - 0 to 35.10
     - open floor east of the south bank
   * - ``channel_north_01_02``
     - 26.36 to 38.36
     - 92.74 to 126.35
     - read registers, part of the lines' logic
   * - ``channel_north_03``
     - 58.14 to 64.14
     - 92.74 to 126.35
     - read registers, part of the lines' logic
   * - ``channel_north_04``
     - 83.92 to 89.92
     - 92.74 to 126.35
     - read registers, part of the lines' logic
   * - ``channel_north_05``
     - 109.69 to 115.69
     - 92.74 to 126.35
     - read registers, part of the lines' logic
   * - ``channel_south_12_13``
     - 26.36 to 38.36
     - 0 to 33.60
     - read registers, part of the lines' logic
   * - ``channel_south_14``
     - 58.14 to 64.14
     - 0 to 33.60
     - read registers, part of the lines' logic
   * - ``channel_south_15``
     - 83.92 to 89.92
     - 0 to 33.60
     - read registers, part of the lines' logic
   * - ``channel_south_11``
     - 101.28 to 107.10
     - 0 to 33.60
     - read registers, part of the lines' logic

A channel's region is its open floor between the halos.

Straps over the band
--------------------

The grid is the L's (section Power grid). Vertical M9 straps of each net, 1.6 um wide, join the
rails by via stacks at every crossing, each register file lies under at least one strap of each net
whose M4-to-M9 stack joins its M4 stripes, no strap overhangs a register file's edge, and each 64x64
file gets one more 0.48 um strap of each net. An added strap keeps 1.1 um from its neighbours,
because the grid generator dropped one that stood 1.012 um away (run P7). No strap may stand over the
pins of the west or east edge. The register files draw 3.5 mW (128x64) and 2.5 mW (64x64), and the
limit is 3% static drop on each rail, as in the L.

Only the pitch is derived again. The L's drop was read at the average density of its logic, and the
band places denser. The drop is taken to scale with the current density under the straps and with
the square of the strap pitch. The band's estimate is the L's drop, read with the L's pitch of
8.72 um, scaled by the ratio of the densities. The strap search starts from the pitch at which that
estimate comes to 2.6%, which keeps 0.4 points of the limit for an estimate that scales by cell area
rather than current, rounded down to the search's 0.16 um step. It then steps down until every
register file lies under a strap of each net and both 64x64 files have room for their added straps,
widening the channel of L1.1 where that finds a fit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - L's static drop (release 1.4 spare-cell base, run V7), at 8.72 um
     - 2.21%
   * - band's density (2,844.5 um2 in run P9) against the L's logic
     - 43.2% against 38.3%
   * - band's drop estimate at 8.72 um
     - 2.49%
   * - start of the search
     - 8.80 um
   * - M9 pitch of each net
     - 8.64 um, first strap at x = 2.036 um
   * - added 0.48 um straps over L0.1
     - VSS at x = 17.156 um, VDD at x = 21.476 um
   * - added 0.48 um straps over L1.1
     - VDD at x = 112.196 um, VSS at x = 116.508 um

The L's logic density is 4,268.1 um2 (its 4,565.1 um2 less 297 um2 of channel cells) over the
11,136 um2 of the L outside its register files, halos, channels and strip. The estimate rests on
typical-only register file models, and the derivative's sign-off measures the drop.

Clock tree and spares
---------------------

The ``clk`` tree keeps the L's skew bound, its non-default rule on the trunk (the upper half of the
tree's levels) and the register files' clock pins about 60 ps ahead of the flops (section Clocks).
The payload pin registers' branch is checked against the mean arrival and the chains are stitched
again after the tree, as in release 1.2.

Release 1.4's spare-cell stage runs after global placement, with the same clusters, ties, spare
flops on the core chains and checks (section Spare cells and metal-only ECO), and three changes for
the rectangle. The staggered 15 um grid keeps its rows centred on the band between the banks, so
that the rows nearest the bank mouths stand just off the halos. The west column and the banks' ends
run to the north and south edges, about 10.7 um beyond the outer rows, so each of those edges gets
one more row halfway to it. Each channel takes its two clusters on its centre line a quarter of its
depth from either end, one in each half. A 15 um channel is open 12 um wide and 33.6 um deep, and
two points on its walls lie 36.6 um apart, more than twice the 15 um reach, so one cluster cannot
serve it. Last, any row site left more than 14 um from every cluster, beside the 64x64 files that
are shorter than their neighbours, gets a cluster at the nearest place where one fits. The spare
check reports the count of clusters.

Targets of the derivative
-------------------------

Every target of the specification holds at 1.0 GHz, at SS for setup and at FF for hold, in both
modes, with the die area held to 17,800 um2 in place of the L's bound. Release 1.2's goals apply as
in release 1.4: at most 27,100 placed cells and 1,866 hold buffers, both counted without the spares
and their tie cells, at most 4,651.7 um2 of cells, and at most 161.49 mW at TT on the workload.
Release 1.4's spare check applies as well.

The project's scripts report the routed layout's utilization, each region's density and pin density,
the port-register skew, the latency and the flop-line loop margin, the SLVT share, scan shift
through the twelve chains and the four-state start-up. The floorplan check holds the placed design
to the pin edges above. The hand-off views are the same set as for the L revisions.

Reference model
===============

The Python model in ``model/`` computes g(x), encodes rows exactly as above, decodes up to
three errors for checks, and writes test vectors. It works row by row, one call for every
accepted word, and has no latency. ``python3 tests/test_model.py`` runs its tests.

.. code-block:: text

   python3 -m model.rows --seed 1 --rows 600 --expected build/model/rows.hex \
       --payload build/model/payload.hex --markers build/model/markers.txt \
       [--error ROW:POSITION] [--reset-before ROW] [--function 1.1|1.4] [--comment]

Each output line is one word in hex, most significant digit first (192 digits a row, 177 a
payload word). ``--error`` requests the inversion of one bit before the row numbered ROW (counted
from the first word in the file) is loaded, so release 1.1 inverts it in that row, and
``--reset-before`` applies a core reset before word ROW.

The model's function is that of release 1.1 unless it is given ``--function 1.4`` (or
``Encoder("1.4")``), the function of the metal-only revisions. An error request then waits for
the next row that starts a period, and a core reset leaves the modelled ``row_data`` as it is.
``push`` takes the position of a request that the core takes at the edge that loads the row, and
``core_reset`` the payload word of a row that has reached the last stage at the reset's first
edge, which release 1.1 loads into ``row_data`` without sending it. ``fabric_reset`` returns the
ERRINJ read-back to 0 and keeps a pending insertion.
