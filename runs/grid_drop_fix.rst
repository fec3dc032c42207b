=====================================
Static drop at the register files
=====================================

Run F1 failed the static drop on both nets, at the two 64x64 register files::

    fail drop/VDD: 4.397 % (at most 3), 30.8 mV at u_store.g_lane[1].g_line[1]...g_depth64.u_macro (164.044, 13.92)
    fail drop/VSS: 4.961 % (at most 3), 34.7 mV at u_store.g_lane[0].g_line[1]...g_depth64.u_macro (6.956, 117.408)

The sign-off feeds each net over all of its M9 strap pins and puts a file's current at its
centre, so the drop lay in the M4-to-M9 stacks and in the M4 stripes between the strap and the
file's centre. Every stack over a file had one cut on each of V4 to V7, about 42 ohm a stack
with the kit's via resistances. A 64x64 file has 18 supply stripes a net against 44 on a
128x64, and carries about 0.64 mA a stripe, which gives the 26 mV of stack drop seen. At L0.1
the VSS strap also lay 3.2 um from the file's centre.

Two changes fixed it. The stacks over the files now take four cuts on V4, V6, V7 and V8 at the
78 nm that the V6 rule asks, with only M6 held to the least width. V5 stays one cut, which is
all that the kit's rule makes between minimum-width M5 and M6. Each 64x64 file also gets one
more 0.48 um strap of each net in the free gaps over it, the net whose grid strap lies furthest
from the file's centre taking the gap nearest it. Each candidate was judged first at the grid
stage with the router's check of the fixed shapes. Full-width stacks over the files, the first
attempt, had made 87,696 end-of-line and spacing markers there, and splitting M6 9,744.

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - Drop, VDD
     - 4.40% (30.8 mV, L1.1)
     - 2.29% (16.1 mV, standard cells)
   * - Drop, VSS
     - 4.96% (34.7 mV, L0.1)
     - 1.99% (14.0 mV)
   * - 64x64 files, VDD / VSS
     - 30.3 to 30.8 / 34.4 to 34.7 mV
     - 12.1 to 12.6 / 9.7 to 10.1 mV
   * - 128x64 files, worst VDD / VSS
     - 16.9 / 16.3 mV
     - 15.7 / 14.0 mV
   * - Setup slack, func, SS
     - +95.6 ps
     - +58.6 ps
   * - Hold slack, worst
     - +8.2 ps
     - +9.1 ps
   * - Router and DRC violations
     - 0, 0
     - 0, 0

Run F2 (``make signoff`` on a clean clone of commit 5ce688e, with ``--record``) passed every
check of the command. It still ended ``SIGNOFF FAIL``, only because the pending rows of the drop
and of the record had nothing left under them::

    FAIL  ir           2 of 3 items passed, 993 s
            fail pending/*: nothing fails under the pending row cibch_tx:ir: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cibch_tx:record: remove the row

Both rows were removed and ``runs/signoff.csv`` committed from that run. Nothing in the flow
checks that the four added straps exist, and the sign-off's count of pin shapes (22 on VDD, 23
on VSS, against 20 and 21) is the only sign of them.

Setup slack after the fix
=========================

Setup slack fell by 37 ps between F1 and F2 because the placement changed, not because the
added metal closed tracks. The flow repeats exactly at fixed thread counts, so F1's layout was
rebuilt from commit 1400f9a (run F1r) and set against the routed base of commit b4cf2b0, which
is F2's layout (run F2r). The sign-off's parasitics and slack checks, run on each, gave the
figures of F1 and F2 again. The floorplans of the two runs hold the same macros and pins, but
23,630 of the 28,396 cells that both placements share moved, by 0.35 um at the median, and the
clock tree and the timing repair were built afresh around them. F1r ended with 768 SLVT and
2,864 LVT cells, F2r with 118 and 1,929.

The three worst setup paths of each layout at SS in func mode, from the sign-off's path
reports, are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Slack (ps)
     - Start
     - End
     - Dominant stages
   * - F1r
     - +95.6
     - ``pl_valid``
     - ``u_sequencer.g_line[3].g_pair.line_read_enable[1]``
     - 350 ps input delay, the input buffer, two hold buffers and 12 gates of the read-enable
       decode, none over 50 ps
   * - F1r
     - +97.2
     - ``pl_valid``
     - ``u_sequencer.g_line[9].g_pair.line_read_enable[1]``
     - the same decode, then 60 um east to the register
   * - F1r
     - +105.5
     - ``pl_valid``
     - ``u_sequencer.g_line[0].line_read_address[5]``
     - the same decode, then an AO221 and an AND2 of 69 ps each
   * - F2r
     - +58.6
     - ``u_sequencer.read_row[1]``
     - ``g_lane[1].u_parity.old_partial[28]``
     - zeroing select to 43 loads, OA331x1 of 89 ps, two FAx1 sums of 128 and 91 ps, launch
       clock 65 ps later than capture
   * - F2r
     - +62.4
     - ``u_sequencer.read_row[1]``
     - ``g_lane[1].u_parity.old_partial[26]``
     - the same select, three XNOR2 and two FAx1 sums of 99 and 78 ps
   * - F2r
     - +66.3
     - ``u_sequencer.read_row[1]``
     - ``g_lane[0].u_parity.old_partial[0]``
     - the same select through its lane 0 buffer, an FAx1 sum of 105 ps

Every cell of F2r's three paths lies 27 um or more from the nearest added strap and 38 um or
more from either 64x64 file. The 2,042 endpoints within 5 um of an added strap changed by -0.3
ps on average, and the worst of them keeps +101.6 ps. The paths out of the 64x64 files' own
lines keep +131 ps. The same start and end have +141.4 ps in F1r's layout, read with its
extracted parasitics (an OpenROAD report, not a figure of the check). Against F1r the path is
launched 30 ps earlier and captured 56 ps earlier, and its logic is 56 ps slower in RVT cells,
while its net loads stay within 0.3 fF (28.4 fF on the select net against 28.1 fF). Global
routing was no worse either, with 4 overflowing gcell edges after repair against 3, all closed
by the detailed route, and 366,323 um of wire against 367,573 um.

Each part of the fix was then applied alone to commit 1400f9a, with the parasitics and slack checks
on each routed result:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Cells placed elsewhere than in F1r
     - Flow WNS at global route (ps)
     - Setup slack (ps)
     - Hold slack (ps)
     - Router violations
   * - F1r
     - commit 1400f9a
     - none
     - +11.5
     - +95.6
     - +8.2
     - 0
   * - G0
     - commit b4cf2b0 with the grid files of 1400f9a
     - none
     - +11.5
     - +95.6
     - +8.2
     - 0
   * - G1
     - commit 1400f9a with the four-cut stacks over the files only
     - 23,520
     - +29.4
     - +44.6
     - +8.3
     - 0
   * - G2
     - commit 1400f9a with the added straps only
     - 23,571
     - +25.8
     - +72.0
     - +8.0
     - 0
   * - F2r
     - commit b4cf2b0
     - 23,630
     - +31.1
     - +58.6
     - +9.1
     - 0

G0 places every cell where F1 does, so the grid alone changed the layout. G1's stacks lie only
over the register files, where no cell is placed, and yet it ends 14 ps below F2r with its worst
path again from ``u_sequencer.read_row`` to a lane 1 partial register. The slack follows the
placement, and the grid was left as it is. The zeroing select from ``u_sequencer.read_row`` to
both lanes' partial registers moves most with the placement. It gives the worst path of F2r and
G1 and the third worst of G2, whose worst path ends at a payload partial.

The slack check passed in every mode and corner of runs F1r, F2r and G0 to G2, but only func at
SS was compared path by path. The drop, DRC and LVS were not run again, because no grid file
changed.
