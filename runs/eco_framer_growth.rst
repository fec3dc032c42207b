=====================
Framer growth ECO
=====================

The ECO script ran on the routed base of run F3 (``make -o flow-final eco``, so the base was not
rebuilt). It moves the notch top from 45.900 to 59.130 um, moves the 708 payload pins up by
13.230 um, removes the strip's blockages, cuts the M9 straps back west of the notch corner and
reroutes the payload nets incrementally (0 violations, about 8 s of detailed routing).

Two problems came up on the way.

The first version cut the straps 1.0 um above the new edge, the base's gap, which left them
short of the two lowest rails' via stacks. The drop then read 7.0% on VDD and 11.1% on VSS. The
straps now end 0.2 um above the edge.

At the new edge the payload pins (y 59.33 to 59.52 um) lie over the lowest west-arm VSS rail at
y = 59.40 um, and the M5 pieces of that rail's via stacks shorted or broke spacing with about 15
pins (55 router violations). The pins keep their order and fill 67.97 of the 68.36 um edge, so
they cannot move aside. Removing those stacks left VSS at 11.1%. Each stack now keeps its M3
foot on the rail, and a short VSS wire on M3 joins it to the foot of the stack on the next VSS
rail, two rows higher (9 joins). The route stayed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (F3)
     - ECO
   * - Notch, W x H
     - 68.364 x 45.900 um
     - 68.364 x 59.130 um
   * - Utilization of the L (cells, taps, macros)
     - 43.3% placed
     - 47.9% (8,838 of 18,438 um2)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 742 (the 708 payload nets and neighbours the router moved)
   * - Drop, VDD and VSS
     - 2.29%, 1.99%
     - 2.29%, 1.99%
   * - Setup slack, func, SS
     - +58.6 ps
     - +58.6 ps (first ECO layout)
   * - Hold slack, worst, FF
     - +9.1 ps
     - +4.1 ps (first ECO layout), at ``pl_data[520]`` into its pin register, whose wire is now
       shorter

Checks of the sign-off command on the partial runs: frozen, routing, placement, macros, grid,
ir and lvs passed on the final ECO layout; slack, electrical, clocks and drc passed on the first
ECO layout, before the strap and rail changes.

The whole sign-off of the final ECO layout (run E1, ``signoff run signoff/cibch_tx_eco.toml
--record`` on the build of run F3, at the content of commit 99b66c6) ended::

    PASS  frozen       3 of 3 items passed, 222 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  drc          3 of 3 items passed, 942 s
    SIGNOFF PASS cibch_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup slack +58.6 ps, hold slack +5.0 ps, drop 2.29%, 0 cells added, moved or
resized, 742 nets rerouted. The run wrote the ECO's rows of ``runs/signoff.csv``.

Not done: hand-off views for the ECO outline, and no timing repair was needed or run.

Blockages outside the die
-------------------------

The runs in this and the next sections are on the base built at commit b4cf2b0, with the ECO
script of this record. The base's database keeps the old notch's blockages: an obstruction on every layer over the
notch, which the tool keeps outside a polygon die, and the flow's routing blockages on M1 to M7
(0 to 68.164 um by 0 to 45.700 um). The flow's last stage deletes routing blockages before it
writes the base's DEF, but the ECO script wrote its DEF straight from the database, so the seven
routing blockages stood in the ECO's DEF outside the die. The script now removes the strip's
blockages before the route, as before, and every other blockage outside the new die after it
(38 in the database). Keeping all of them through the route was tried first. It changed the
payload wires and cut the FF hold slack to +2.0 ps (``pl_data[629]``), so it was dropped. With
the final order the routed DEF equals the earlier one line for line but for its ``BLOCKAGES``
section, and the route ended with 0 violations.

The script also wrote fill cells and taps into the ECO's netlist (322,900 cells against the
base's 28,454), which diluted the SLVT share to 0.32%. It now leaves them out as the base's flow
does, and both netlists give 28,454 cells and 0.41%.

Hold on the payload inputs
--------------------------

The FF hold slack of the ECO (+5.0 ps, ``signoff run signoff/cibch_tx_eco.toml --only
parasitics,slack -j 4``) is set by payload pin registers whose input buffers stand at the notch
corner, 12 to 37 um east of their pins (``pl_data[520]``, ``[548]``, ``[419]``, ``[432]`` and
``[561]``, all between +5.0 and +6.7 ps). In the base each of these nets crossed the strip on M5
from the pin up to the rows. With the pin on the new edge that run is gone, and the five port
nets are 12.5 to 13.6 um shorter. The port net's load and its wire delay fall, and so does
the input buffer's delay, while the hold buffers and the clock tree are unchanged. The same
runs on the base (``signoff run signoff/cibch_tx.toml --only parasitics,slack -j 4``) give::

    base  1    7.0198    0.0231    0.0111    0.1545 v pl_data[520] (in)
          1    3.2911    0.0127    0.0206    0.1752 v input520/Y (BUFx2_ASAP7_75t_R)
          1    0.5830    0.0065    0.0197    0.1949 v hold6614/Y (BUFx4_ASAP7_75t_R)
    ECO   1    5.3374    0.0175    0.0079    0.1522 v pl_data[520] (in)
          1    3.3564    0.0127    0.0188    0.1710 v input520/Y (BUFx2_ASAP7_75t_R)
          1    0.5830    0.0065    0.0197    0.1908 v hold6614/Y (BUFx4_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - Path at FF, func
     - Base
     - ECO
   * - ``pl_data[520]`` port net, routed length
     - 34.9 um
     - 21.4 um
   * - ``pl_data[520]`` port net load and delay
     - 7.02 fF, 11.1 ps
     - 5.34 fF, 7.9 ps
   * - ``pl_data[520]`` input to register D (after the input delay)
     - 51.5 ps
     - 46.5 ps
   * - ``pl_data[520]`` hold slack
     - +9.3 ps
     - +5.0 ps
   * - Payload hold slack, worst and median of 706
     - +9.3 ps, +17.0 ps
     - +5.0 ps, +13.4 ps
   * - Payload endpoints under +10 ps
     - 2
     - 58

Every payload path lost about 3.5 ps (median), the delay of the strip crossing. The limit is
met, but a change that shortens these wires further or speeds the corner's clock leaves nothing
to spare, and a repair would add hold delay on the payload pin registers.

On the placement of run W2 the payload inputs no longer set the ECO's hold. The partial blockage
over the pin band draws the pin registers further from their pins (31.2 um on average against
25.9 um), and the payload inputs carry 1,830 hold buffers against 1,441. In run F4 the worst
hold of both revisions is +8.4 ps on a scan path, and the payload inputs were read separately in
an OpenROAD session on the sign-off's database, FF parasitics and func constraints of that run:

.. list-table::
   :header-rows: 1

   * - Payload inputs at FF, func, run F4
     - Base
     - ECO
   * - worst hold slack
     - +18.0 ps (``pl_data[483]``)
     - +12.9 ps (``pl_data[370]``)
   * - median of 706
     - +27.0 ps
     - +22.0 ps
   * - ``pl_data[370]``: port net load and delay
     - 15.24 fF, 23.5 ps
     - 12.77 fF, 20.6 ps
   * - ``pl_data[370]``: hold buffer and input buffer
     - 30.2 ps, 14.2 ps
     - 28.2 ps, 14.0 ps
   * - ``pl_data[370]``: capture clock at the pin register
     - 194.0 ps
     - 197.3 ps
   * - ``pl_data[370]``: hold slack
     - +21.9 ps
     - +12.9 ps

The port wire loses the 13.2 um of the strip crossing, which takes 5.2 ps from the input-to-D
delay. The router also rerouted the clock leaf net of that pin register's bank, one of the 783
nets it touched, and the slew at the register's clock pin rose from 25.8 to 33.0 ps, which
makes the capture clock 3.3 ps later.

Checks of the ECO
-----------------

The ECO's own checks and its new goal were each seen to fail once on a bad input, a doctored copy
of a DEF in the build folder.

.. list-table::
   :header-rows: 1

   * - Check
     - On the ECO layout
     - Bad input and what failed
   * - Goal ``eco_cells_changed_pct`` (at most 15)
     - 0
     - Every fourth placed standard cell moved by one site and one register file by one M5 pitch,
       given by ``-D layout=``: 18.251, with ``cells_moved`` 5,193 of 28,454 placed cells.
   * - Frozen placement, for the register files
     - 0 changes
     - One register file moved by one M5 pitch: ``1 changes``, naming it.
   * - Goal ``die_area_um2`` (at most 22,481, from the limits)
     - 22,480
     - not tried, since the goal is the locked limits'
   * - ``check_floorplan.py --eco``
     - passed, utilization 47.3% of the new L
     - The ECO's DEF with the old notch's die, one flop placed in the notch, an M3 blockage over
       the notch, three more register files, one register file moved, one added VSS strap
       deleted, ``pl_data[0]`` and ``[1]`` swapped and ``hsel`` moved: 12 misses, one or more
       for each. The ECO's DEF as built before the blockage change: 7 misses, one for each of
       the notch's routing blockages.
   * - ``check_floorplan.py``, added straps (base)
     - passed on ``3_place.def``
     - The VDD strap at x = 3.576 um deleted: ``no 0.48 um M9 VDD strap at x = 3.576 um over``
       the 64x64 file of line L0.1.
   * - ``strip_nets.py --eco``
     - passed, no wire in the new notch
     - The base's ``6_final.def``: all 708 payload nets and both supply nets in the new notch.

The figure names come from a run with ``--only frozen,placement,goals -v``: ``cells_added``,
``cells_removed``, ``cells_moved``, ``cells_resized`` and ``nets_rerouted`` (frozen) and
``placed_cells``, which counts standard cells without taps, fill or macros (placement). The
sign-off command has no figure for macros alone. The register files are held by the frozen
placement, which fails on any moved cell, and by the floorplan check. Its ``utilisation_pct``
(39.3%) is measured over the bounding box, so the utilization of the new L is the floorplan
check's. That figure leaves out taps (47.3%), where the ECO script's own 47.9% counts them.

Scan shift on the ECO netlist passed (12 chains, 6,242 flops, 658 cycles), and its SLVT share is
0.41%. The latency check simulates the RTL and does not depend on the outline. The four-state
bench was first run by hand on the ECO netlist and passed (1,191 rows, no unknown output). It
is now a step of ``make signoff`` on both final netlists.

.. list-table::
   :header-rows: 1

   * - Run (4 threads, the ECO's route 8)
     - Time
   * - ``make eco`` on the built base
     - 1 min 28 s to 1 min 43 s
   * - ECO ``--only frozen,placement,goals``
     - 2 min 31 s
   * - ECO ``--only parasitics,slack``
     - 4 min 44 s
   * - base ``--only parasitics,slack``
     - 4 min 29 s
   * - ECO doctored, ``--only frozen,placement,goals``
     - 2 min 4 s
   * - ``check_floorplan.py --eco``, ``strip_nets.py --eco``, scan shift
     - 16 s, 10 s, 3 s

``make signoff`` with these steps ran as one command in run F4, on the placement of run W2, and
both configurations passed (record "Sign-off of both revisions").
