=================
Integration notes
=================

``cibch_tx`` is delivered as a hard block for the chip's top level, one instance per 600G
carrier. The framer abuts it in the south-west notch and the symbol mapper is across the die.
The block is flat and has no partitions of its own.

Revisions
=========

Two layouts of the block ship in each release, and the chip takes one of them (seven in release
1.6, section Release 1.6). Releases 1.0 to 1.2 run ``clk`` at 1.0 GHz, and release 1.3 is a
speed grade at 1.2 GHz (section Release 1.3). The base and the framer-growth layout share the
netlist, the placement, the clock trees and every pin but the payload pins. The framer-growth
layout is an ECO on the routed base that hands the strip above the notch to the framer. Release
1.1 is a functional ECO on the routed database of each 1.0 layout that changes the core-bound
register handshake (section Release 1.1) and keeps the outline, the pins and the macros of its
1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base
     - Framer growth
   * - bounding box
     - 170.964 x 131.490 um
     - 170.964 x 131.490 um
   * - notch, width x height
     - 68.364 x 45.900 um
     - 68.364 x 59.130 um
   * - payload pin row, centre of the M5 pins
     - y = 46.196 um
     - y = 59.426 um
   * - strip above the notch (68.364 x 13.230 um)
     - the block's, crossed only by the payload wires on M5
     - the framer's, with nothing of the block in it
   * - M9 straps west of the notch corner
     - end 0.2 um above y = 45.900 um
     - end 0.2 um above y = 59.130 um
   * - area of the L
     - 19,342 um2
     - 18,438 um2

Every pin on the north, east and outer west edges, and every macro, is at the same place in
both. The payload pins keep their order and x positions and move up by 13.230 um. The table
holds for releases 1.1, 1.2 and 1.3 unchanged.

Release 1.1
===========

Release 1.0 guards the core-bound register handshake with a settle count that holds only for
``clk`` periods up to 1.5 ns against ``hclk`` at 2.5 ns, and at the specified clocks a core reset
just after an ERRINJ write can let the core carry out a write that the fabric ended with ERROR
(review rows R1.1-2 and R1.1-5). Release 1.1 makes each domain's reset flag a four-phase
handshake with the other domain and keeps the acknowledge through a core reset. For the
integrator this changes the following.

* The handshake holds for ``clk`` from 1.0 to 10 ns against ``hclk`` from 2.5 to 10 ns, either
  one the faster, so the ``clk`` restriction of release 1.0 is gone.
* Core-bound accesses (ERRINJ writes and ROWCOUNT reads) have new bounds in ``hclk`` and ``clk``
  cycles. At the specified clocks an access takes 5 to 7 ``hclk`` cycles as before, at most 11
  right after another one and at most 17 right after a fabric reset (16 in release 1.0). An
  access that waits when the core enters reset ends within 12 ``hclk`` cycles of it (8 in
  release 1.0). The interface specification gives the bounds, and the specification derives
  them for the whole clock range.
* An access that ends with ERROR never has an effect in the core, and one that ends with OKAY
  is carried out exactly once, apart from the case that section Restrictions gives.
* At power-up both resets must be low together, with both clocks running, for at least 7
  ``clk`` cycles plus 3 ``hclk`` cycles (100 ns with both clocks at 10 ns). Release 1.0 needs
  four cycles of each clock. Core-bound accesses right after power-up end with ERROR until
  STATUS.CORE_RESET reads 0.
* Ports, pin shapes, outline, abstract, supply straps and macro places are those of the 1.0
  layout that each 1.1 revision starts from. The register map is unchanged.

Release 1.2
===========

Release 1.2 implements the release 1.1 function again on the same floorplan, with hold repaired
apart from setup and with delay cells, and runs the framer-growth ECO on the new base. The RTL,
the register map, the ports, pin shapes, outline, abstract, supply straps and macro places are
those of release 1.1, and so is every rule of the interface. The placement, the clock trees and
the routing are new, so the timing models and the power differ.

.. list-table:: Timing model figures, base revision, worst table entry (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.1 at SS
     - 1.2 at SS
     - 1.1 at FF
     - 1.2 at FF
   * - ``pl_data`` setup before ``clk``
     - -3.3
     - +32.1
     - -7.8
     - +24.7
   * - ``pl_data`` hold after ``clk``
     - 336.4
     - 290.2
     - 179.1
     - 149.8
   * - ``pl_valid`` setup before ``clk``
     - 246.0
     - 239.2
     - 143.1
     - 152.1
   * - ``pl_ready`` clock to output
     - 979.7
     - 890.4
     - 463.0
     - 416.3
   * - ``row_data`` clock to output
     - 879.9
     - 818.6
     - 416.8
     - 391.1
   * - ``hrdata`` clock to output
     - 622.0
     - 690.3
     - 285.6
     - 326.1

Each figure is the largest entry of the pin group's delay or constraint tables over input slew
and output load, so it bounds the arc at every operating point of the tables. The models are
those that run V3 built, and release 1.1's equal those of run V2. Release 1.1's ``hrdata``
figures were read again from its base views, built by ``make views-handshake`` on the clone of
run V5 after that run, which give every other figure of the column unchanged. The first
figures, 772.8 and 385.2 ps, were output transition entries as well. The payload inputs now
need up to 35 ps more setup at the block's clock port and hold for 46 ps less, because the block
holds about one delay cell per payload bit where release 1.1 held one to four buffers, and its
mean clock arrival is 20 ps earlier at FF (156.7 ps against 176.5 ps at sign-off). The payload
budget of 350 ps outside the block is met in both releases. The base's power at TT on the
workload is 160.1 mW (161.5 mW in release 1.1), of which the register files take 133.3 mW in
both. The framer-growth revision of release 1.2 has the same cells and power as its base.

Release 1.3
===========

Release 1.3 is a speed grade of the release 1.2 block. It implements the release 1.1 function
again at ``clk`` 833 ps (1.2 GHz) on the same floorplan, with the framer-growth ECO on its base.
The RTL, the register map, the ports, pin shapes, outline, abstract, supply straps and macro
places are those of release 1.2, and so is every rule of the interface. ``hclk`` stays at 2.5 ns
and shift at 10 ns.

* The port budgets outside the block are the same absolute figures as at 1.0 GHz (350 ps on the
  payload ports, 500 ps on the rows, 1.1 ns on AHB-Lite), so the framer and the mapper see the
  same budget, and the block's share of a payload input falls to 483 ps and of a row output to
  333 ps. The crossings and ``rst_n`` are bounded to 833 ps.
* The handshake holds for ``clk`` from 0.833 to 10 ns against ``hclk`` from 2.5 to 10 ns. At
  0.833 ns against 2.5 ns a core-bound access takes 5 to 7 ``hclk`` cycles, at most 10 right
  after another one and 16 right after a fabric reset, and an access that waits when the core
  enters reset ends within 11 ``hclk`` cycles of it.
* The mean clock arrival of ``clk`` at the port registers is 303.8 ps after the ``clk`` port at
  SS and 167.6 ps at FF (run H3), and every port register is within 29.9 ps of it.

.. list-table:: Timing model figures, base revision, worst table entry (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.2 at SS
     - 1.3 at SS
     - 1.2 at FF
     - 1.3 at FF
   * - ``pl_data`` setup before ``clk``
     - +32.1
     - +15.1
     - +24.7
     - +14.9
   * - ``pl_data`` hold after ``clk``
     - 290.2
     - 320.0
     - 149.8
     - 169.7
   * - ``pl_valid`` setup before ``clk``
     - 239.2
     - 102.7
     - 152.1
     - 73.2
   * - ``pl_ready`` clock to output
     - 890.4
     - 901.7
     - 416.3
     - 429.4
   * - ``row_data`` clock to output
     - 818.6
     - 822.6
     - 391.1
     - 396.6
   * - ``hrdata`` clock to output
     - 690.3
     - 736.7
     - 326.1
     - 345.6

The figures are the largest entries of each pin group's delay and constraint tables, read by
``scripts/model_figures.py`` from the views that run V5 builds. The ``hrdata`` figures first given
for release 1.2 (800.5 and 423.8 ps) were read from views equal to these, since the view scripts
of that time write them again byte for byte from the release 1.2 base. They are the largest
entries of the output transition tables (``hrdata[9]`` rising at 92.16 fF), not of the delay
tables. ``pl_valid`` needs 137 ps less setup at SS than in release 1.2, because its path into the
sequencer was repaired to 833 ps.

The grade's power at TT on the workload at 1.2 GHz is 192.6 mW (run V5), against 160.1 mW for
release 1.2 at 1.0 GHz. Of it the register files take 159.6 mW (99.0 mW from their Liberty views
and 60.6 mW that the limits add at 4.2 and 3.0 mW per file), the clock network 5.0 mW, the
registers 14.9 mW, the other logic 12.9 mW and the hold buffers 0.3 mW. The framer-growth
revision has the same cells and 192.7 mW. The drop takes the grade's register file power and
leaves less to the level above (section Power).

Release 1.3.1 changes the testbench alone. Its layouts, views and timing models equal those of
release 1.3. The workload now runs at 0.833 ns, where the earlier testbench ran it at 0.834 ns,
so the power estimated from its activity rose by 0.16 mW and the drop by 0.1 mV.

Release 1.4
===========

Release 1.4 adds a base that carries spare cells and makes two late changes on it by metal alone.
Four layouts ship, and the chip takes one of them.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Revision
     - Function
     - Relation to its start
   * - ``cibch_tx_1_4``
     - release 1.1
     - a new implementation with the release 1.2 flow and 73 clusters of spare cells
   * - ``cibch_tx_eco_1_4``
     - release 1.1
     - the framer-growth ECO on ``cibch_tx_1_4``, which moves no spare
   * - ``cibch_tx_1_4_metal``
     - release 1.4
     - ``cibch_tx_1_4`` with the masks of V1 to V4 and M2 to M5 changed
   * - ``cibch_tx_eco_1_4_metal``
     - release 1.4
     - ``cibch_tx_eco_1_4`` with the masks of V1 to V4 and M2 to M5 changed

The outline, pins, abstract, supply straps, macro places and port budgets of each are those of
release 1.2's revision with the same outline. The spare-cell revisions behave as release 1.1 at
every port. The metal-only revisions differ in two ways, which the interface specification gives
in full.

* An ERRINJ request inverts the requested bit in the next row that leaves with
  ``row_period_start`` = 1, and STATUS.ERR_PENDING stays 1 until then, up to 256 rows. A request
  taken at the edge that loads a period-start row waits a whole period. Software that counted on
  the inversion in the next row must wait for the period start.
* ``row_data`` keeps the last row sent through a core reset, where the earlier revisions could
  load a row that was never marked valid at the reset's first edge. A receiver that ignores
  ``row_data`` while ``row_valid`` is 0 sees no difference.

A metal-only revision has the cells, places, fill, taps, clock tree and pins of its start, so the
masks of the base layers, M1, V5 and M6 to M9 are shared with it. Only V1 to V4 and M2 to M5
change, on the 26 nets that the fix connects. The vias from M1 to M2 that move lie inside the
cells' M1 pins, so the M1 mask stays as it was. Each fix takes 11 spares in clusters 42, 53 and
54, and leaves 938 spares and all 146 tie cells for later fixes: 143 NAND2x1, 142 NOR2x1,
73 AND2x2, 71 OR2x2, 146 INVx1, 72 AOI22x1, 73 OAI22x1, 73 XOR2x1, 72 BUFx4 and 73 SDFHx1. The
spare flops are on the core chains, so a test program for any revision must shift 6,320 flops,
73 more than in release 1.2, in chains of 568 or 569.

The spare-cell base draws 160.5 mW at TT on the workload, 0.4 mW more than release 1.2, of which
the spares take 0.09 mW, and the metal-only fix changes it by less than 0.01 mW. Its timing
models differ from release 1.2's by the new placement and clock tree. The fix changes no path
that ends at a port, and the metal-only base's models equal the spare-cell base's but for
``pl_valid``, whose figures move by at most 0.4 ps.

.. list-table:: Timing model figures, base revisions, worst table entry (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.2 at SS
     - 1.4 at SS
     - 1.2 at FF
     - 1.4 at FF
   * - ``pl_data`` setup before ``clk``
     - +32.1
     - +25.9
     - +24.7
     - +24.1
   * - ``pl_data`` hold after ``clk``
     - 290.2
     - 286.9
     - 149.8
     - 154.2
   * - ``pl_valid`` setup before ``clk``
     - 239.2
     - 234.7
     - 152.1
     - 133.4
   * - ``pl_ready`` clock to output
     - 890.4
     - 912.2
     - 416.3
     - 432.8
   * - ``row_data`` clock to output
     - 818.6
     - 836.1
     - 391.1
     - 395.6
   * - ``hrdata`` clock to output
     - 690.3
     - 685.0
     - 326.1
     - 321.0

The figures are read by ``scripts/model_figures.py`` from the views that run V7 builds, as run V6
had read them.

Release 1.5
===========

Release 1.5 is ``cibch_tx_rect``, a new implementation of the release 1.4 function (that of the
metal-only revisions) on a rectangle, for a chip that places the framer against the block's west
edge and the symbol mapper across the die to the east. It has no framer-growth revision. Ports,
modes, clocks, port budgets and registers are those of ``cibch_tx_1_4_metal``, and it behaves as
that revision at every port.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``cibch_tx_1_4_metal``
     - ``cibch_tx_rect``
   * - outline
     - L, box 170.964 x 131.490 um, notch 68.364 x 45.900 um
     - rectangle 139.158 x 126.360 um, 17,584 um2
   * - payload pins
     - notch top edge, M5
     - west edge, M4, 0.096 um pitch, y = 29.244 to 97.116 um
   * - row pins
     - east edge, M4
     - east edge, M4, 0.096 um pitch, y = 26.268 to 100.092 um
   * - AHB-Lite, clocks, resets
     - north edge east of the bank, M5
     - north edge west of the bank, M5, 0.096 um pitch, x = 1.020 to 11.868 um
   * - scan
     - outer west edge above 0.45 H, M4
     - south edge west of the bank, M5, 0.384 um pitch, x = 1.020 to 12.540 um
   * - spares
     - 73 clusters, 11 taken by the fix
     - 73 clusters, none taken
   * - scan chains
     - 6,320 flops, core chains of 568 or 569
     - 6,320 flops, core chains of 568 or 569, none starting or ending on a spare flop
   * - power at TT on the workload
     - 160.5 mW
     - 161.3 mW
   * - static drop, worst rail
     - 2.21%
     - 2.15% (15.0 mV)

The abstract's ``SIZE`` is the rectangle, and every layer in use is obstructed over the whole of
it, with the pins' shapes as the DEF has them (``build/views/rect/check.rpt``). The framer meets the
payload pins on M4 along the west edge, and the symbol mapper the row pins on M4 along the east
edge. The pin order on each edge is in the interface specification, section Rectangular
derivative. The static drop leaves 6.0 mV of the 21 mV limit on the worst rail to the level above.

.. list-table:: Timing model figures, worst table entry (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.4 at SS
     - 1.5 at SS
     - 1.4 at FF
     - 1.5 at FF
   * - ``pl_data`` setup before ``clk``
     - +25.9
     - +6.9
     - +24.1
     - +2.5
   * - ``pl_data`` hold after ``clk``
     - 286.9
     - 271.7
     - 154.2
     - 158.9
   * - ``pl_valid`` setup before ``clk``
     - 234.7
     - 246.3
     - 133.4
     - 139.8
   * - ``pl_ready`` clock to output
     - 912.2
     - 969.7
     - 432.8
     - 457.8
   * - ``row_data`` clock to output
     - 836.1
     - 825.1
     - 395.6
     - 395.7
   * - ``hrdata`` clock to output
     - 685.0
     - 686.6
     - 321.0
     - 322.9

The release 1.5 figures are read by ``scripts/model_figures.py`` from the views of run R1, and the
release 1.4 figures are those of the spare-cell base given above. ``pl_ready`` leaves 57.5 ps
later at SS than in the L, because its register stands 54 um into the band from its pin on the
west edge.

Release 1.6
===========

Release 1.6 fixes the core-bound register handshake (review row R1.5.2-1) and adds the joint
reset, which defines the handshake from an unknown power-up state (review row R1.6-5), by one
functional ECO on each revision that a chip can take. Each revision of release 1.6 replaces one
earlier revision, and the chip takes the one that replaces its current layout.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Current layout
     - Release 1.6 layout
     - Masks that change
   * - ``cibch_tx_1_2``
     - ``cibch_tx_1_6``
     - 18 registers replaced and 96 cells added beside ``u_ahb`` and ``u_control``, so every
       base layer, and the wiring of 154 nets (run F7)
   * - ``cibch_tx_eco_1_2``
     - ``cibch_tx_eco_1_6``
     - the same
   * - ``cibch_tx_1200``
     - ``cibch_tx_1200_1_6``
     - the same, with 81 cells added and 144 nets
   * - ``cibch_tx_eco_1200``
     - ``cibch_tx_eco_1200_1_6``
     - the same
   * - ``cibch_tx_1_4`` or ``cibch_tx_1_4_metal``
     - ``cibch_tx_1_6_metal``
     - the same, with 100 cells added and 161 nets, against ``cibch_tx_1_4_metal``
   * - ``cibch_tx_eco_1_4`` or ``cibch_tx_eco_1_4_metal``
     - ``cibch_tx_eco_1_6_metal``
     - the same, with 100 cells added and 161 nets, against ``cibch_tx_eco_1_4_metal``
   * - ``cibch_tx_rect``
     - ``cibch_tx_rect_1_6``
     - the same, with 104 cells added and 178 nets

The spare-cell revisions take a functional ECO too, because their spares hold no flop with an
asynchronous set and clear, so their base layers change as well. A chip on ``cibch_tx_1_4`` or
``cibch_tx_eco_1_4`` moves to the spare-cell revision, which also carries the release 1.4
function change. The ports, pins, outline, abstract, supply straps, macro places, register map
and port budgets of each release 1.6 layout are those of its start, and no port changes its
function. The clock trees and scan chains keep every leaf and member, and gain the registered
fabric reset on an ``hclk`` leaf and on chain 11. The handshake behaves as the interface specification (section
Core-bound accesses) gives it from release 1.6: a fabric reset that comes while the previous
flag's return is still up is absorbed, the core reset flag falls at most 5 ``hclk`` plus 9
``clk`` cycles after the last edge of a fabric reset that raised the fabric reset flag, and after
power-up a core-bound access may end with ERROR for up to 9 ``hclk`` plus 9 ``clk`` cycles after
both resets end. Firmware that retries a core-bound access after ERROR needs no change.

The power-up reset must keep both resets low together for 7 ``clk`` plus 3 ``hclk`` cycles, as
before. The block then drives ``pl_ready``, ``row_valid``, ``row_period_start``, ``hreadyout``,
``hresp`` and ``hrdata`` defined in a gate-level simulation that starts every flop unknown, and
every core-bound access ends with ERROR or OKAY. A chip's four-state simulation needs no
initialisation of the block's flops. The 18 registers of the joint reset are DFFASRHQNx1 flops,
each on its scan chain through a multiplexer at its data input. ``scan_en`` holds their
asynchronous set and clear off, so an ATPG model must see them as scan flops with the
multiplexer, and a test that pulses both resets in capture forces them.

The timing models of each release 1.6 layout, read by ``scripts/model_figures.py`` from the views
of run F7, give the figures of its start's views within 0.2 ps, except ``hrdata``, whose clock to
output moves by the few cells that the ECO adds beside the AHB-Lite slave: 1.4 ps later at SS and
0.5 ps at FF on ``cibch_tx_1_6``, and 2.3 ps and 1.2 ps earlier on the derivative. The grade's
figures are those of its start. Power at TT on the workload is 160.06 mW for
``cibch_tx_1_6``, 192.65 mW for the grade, 160.48 mW for the spare-cell L revisions and
161.31 mW for the derivative (run F7).

Views
=====

``make views`` builds the hand-off views of all thirteen revisions from their routed databases:
release 1.0's base into ``build/views/base`` and its framer-growth revision into
``build/views/eco``, release 1.1's into ``build/views/handshake`` and
``build/views/eco_handshake``, release 1.2's into ``build/views/base_1_2`` and
``build/views/eco_1_2``, release 1.3's into ``build/views/base_1200`` and
``build/views/eco_1200``, and release 1.4's into ``build/views/base_1_4``, ``build/views/eco_1_4``,
``build/views/metal_1_4`` and ``build/views/metal_eco_1_4``, and release 1.5's into
``build/views/rect``. The thirteen folders hold the same file
names, and the cell is ``cibch_tx`` in each, so the chip takes one of them. The constraints and timing models of release
1.3 are written from its own constraints, with ``clk`` at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``cibch_tx.gds``
     - layout, with the register files as the empty cells ``fakeregfile_128x64`` and
       ``fakeregfile_64x64``, because the platform has no layout for them
   * - ``cibch_tx.lef``
     - abstract, ``CLASS BLOCK``, with pins and the L as obstructions on every layer in use
   * - ``cibch_tx_ss.lib``, ``cibch_tx_tt.lib``, ``cibch_tx_ff.lib``
     - timing models at SS, TT and FF, each written in a session with that corner alone
   * - ``cibch_tx.v``
     - final netlist, with scan stitched and physical cells
   * - ``cibch_tx.spef``
     - extracted parasitics of the final layout, for every corner
   * - ``cibch_tx_func.sdc``, ``cibch_tx_shift.sdc``
     - the block's constraints of each mode as the layout tool wrote them, port budgets resolved
       against the block's own registers
   * - ``check.rpt``
     - what was loaded from each view and how it compares with the routed DEF

The abstract's ``SIZE`` is the bounding box of the L. The kit's technology LEF has no
``OVERLAP`` layer, so the L is given by obstructions over its two rectangles, and the notch
carries no obstruction on any layer. The payload pins stand 0.2 um inside the notch's top edge.
On M5 the obstruction leaves a column open from each payload pin down to the edge, so that the
framer can reach the pins, and covers the gaps between the columns. In the framer-growth revision
the router brought some payload nets into their pins from below, so the block's own wires and vias
of those nets lie in their columns, and other wires run between the columns under the obstruction.

The timing models are written from the functional constraints without the driving cell on the
inputs, because a model counts that cell into every arc and the level above has its own
drivers. The kit has one set of extraction rules, which sign-off also uses at every corner, so
one SPEF serves all corners and the models differ by their cells alone. Paths through the
register files rest on their typical-only Liberty view, so the models are estimates there. The
models leave out path exceptions with ``-to`` or ``-through``, such as the bounds between
``clk`` and ``hclk``, so they are tighter than the block's constraints there.

Outline and pins
================

The outline and the pin sides are given in the specification, sections Outline and Pins and
regions. The framer's payload pins meet the block on M5 along the notch's top edge. The rows
leave on M4 along the east edge, AHB-Lite, clocks and resets are on the north edge, and scan is
on the outer west edge above 0.45 H. The strip above the notch holds only the payload wires on
M5, so that the later revision can hand it to the framer.

Clocks and constraints
======================

``clk`` and ``hclk`` are asynchronous. Both enter on the north edge, and each has its own tree
inside the block. The register files are clocked ahead of the flops by their own clock
branches. ``scan_en`` is 0 in functional mode and 1 in shift mode, where both clocks run at
10 ns.

Every port budget counts from the mean arrival of its clock at the block's registers on port
paths, not from the clock port. An input delay of 350 ps therefore means data valid 350 ps
after the mean arrival at the payload pin registers, and the level above must add the block's
clock latency from the timing models when it times the framer and the mapper against the
block. In the sign-off run the mean arrival of ``clk`` at those registers was
354 ps after the ``clk`` port at SS and 163 ps at FF (run F4).

The block was closed with these port delays, each against the mean arrival of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 34

   * - Ports
     - Maximum
     - Minimum
     - Asks of the level above
   * - ``pl_data``, ``pl_valid`` in
     - 350 ps
     - 0 ps
     - the framer's data is valid 350 ps after the block's clock and may change right at it
   * - ``pl_ready`` out
     - 350 ps
     - 0 ps
     - the framer captures with 650 ps of the period and needs no hold beyond the block's clock
   * - ``row_data``, ``row_valid``, ``row_period_start`` out, 10 fF
     - 500 ps
     - 0 ps
     - the mapper's route and setup fit in 500 ps, and it needs no hold beyond the block's clock
   * - AHB-Lite in and out
     - 1,100 ps
     - 0 ps
     - the fabric's paths fit in 1.1 ns of the 2.5 ns period each way
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - 40% of the period
     - 0 ps
     - the tester's paths fit in 40% of the shift period
   * - ``rst_n`` in
     - 1 ns to the first synchronizer stage
     - none
     - none, because the synchronizer resolves any arrival

A minimum delay of 0 ps means that the block met hold with the framer's data changing at the
block's mean clock arrival, and that the framer and the mapper must take no hold time beyond
that arrival. The level above keeps its clock skew between the block and those partners inside
their own hold margins. Every input is driven by a BUFx2 cell and every output has a 5 fF load
unless the table says otherwise.

Register files
==============

The fifteen register files have typical-only timing and power views in the kit. Every figure
that rests on them is an estimate: the read, address and write paths at SS and FF (timed with a
10% derate on the files), the files' share of the block's power (each file counts its Liberty
power and the specification's 3.5 or 2.5 mW), the currents of the static drop analysis, and the
arcs of the timing models that pass through a file. Real memories need their own views at SS
and FF, and the block's paths to them timed again.

Power
=====

The supply pins are the vertical M9 straps of VDD and VSS, 1.6 um wide, one strap of each net
every 8.72 um, with four added 0.48 um straps over the two 64x64 register files. The level
above joins each strap from its own grid, because the block's drop was measured with every
strap fed.

The specification allows 3% static drop per rail. The sign-off measures the drop at the
typical supply of 0.7 V, where the limit is 21 mV, and the block's own drop comes on top of
that of the level above. The rest of the limit is left for the level above. Run F4 measured:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Block's drop
     - Limit
     - Left for the level above
   * - VDD
     - 2.13% (14.9 mV)
     - 3% (21 mV)
     - 0.87% (6.1 mV)
   * - VSS
     - 1.92% (13.4 mV)
     - 3% (21 mV)
     - 1.08% (7.6 mV)

The framer-growth revision has the same drop, because it moves no cell and keeps every strap
east of the notch corner. Its straps west of the corner end at the new notch edge.

Release 1.3 draws more current, with the register files at 4.2 and 3.0 mW and the logic at
1.2 GHz, on the same grid. Run V5 measured:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail, release 1.3
     - Block's drop
     - Limit
     - Left for the level above
   * - VDD
     - 2.91% (20.4 mV)
     - 3% (21 mV)
     - 0.09% (0.6 mV)
   * - VSS
     - 2.11% (14.7 mV)
     - 3% (21 mV)
     - 0.89% (6.3 mV)

The worst VDD point is the root buffer of the ``clk`` tree under the north edge. A chip that takes
release 1.3 must feed the block's VDD straps with almost no drop of its own, or share the limit
out again.

Restrictions
============

* In release 1.0, ``clk`` must run at 1.5 ns or faster against ``hclk`` at 400 MHz. Its
  register handshake holds only while the ``clk`` period stays below three quarters of the
  ``hclk`` period (1.875 ns at 400 MHz). A slower ``clk`` can let an acknowledge left over from a
  fabric reset end the first register access after it. The specification gives the limit in
  section Core-bound handshake. Releases 1.1 and 1.2 hold for ``clk`` from 1.0 to 10 ns against
  ``hclk`` from 2.5 to 10 ns, and release 1.3 from 0.833 ns.
* In release 1.1 both resets must be low together at power-up, with both clocks running, for at
  least 7 ``clk`` cycles plus 3 ``hclk`` cycles. A shorter fabric reset can leave the fabric
  reset flag undefined.
* In releases 1.1 to 1.5.2, an ERRINJ write that ends with ERROR can still be carried out when
  a fabric reset and a short core reset fall close together while the core reset flag of an
  earlier core reset is being returned (review row R1.5.2-1). The testbench shows it at
  ``clk`` 10 ns against ``hclk`` 2.5 ns and at 3 ns against 2.5 ns. No software workaround has
  been checked.
* ``hresetn`` must be deasserted synchronously to ``hclk``, as AMBA defines it, because it is
  used without a synchronizer.
* ``rst_n`` must stay low for at least two ``clk`` cycles with ``clk`` running, because the core
  reset synchronizer has no reset of its own and takes the reset from its first stage.
* ``scan_en`` must be held at 0 in functional mode. The block was timed with it at 0 in func and
  at 1 in shift.
* The level above places nothing in the block's outline and routes nothing over it. The
  abstract obstructs every layer over the L.
* In the base revision the strip above the notch belongs to the block. The framer may reach the
  payload pins only through the open M5 columns under them, and places and routes nothing else
  above y = 45.900 um. In the framer-growth revision the same holds from y = 59.130 um.
* The chip's static drop limit is shared between the levels. The level above may add at most
  the share in the tables above, 0.6 mV on VDD with release 1.3.
* Each of the two instances needs its own clock trees from the chip, balanced to the block's
  clock latency in the timing models of the corner being timed.
