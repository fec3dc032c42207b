==========================================
Release 1.5, the rectangular derivative
==========================================

``cibch_tx_rect`` was laid out in thirteen trials and one final build. Each trial was read at
placement and at the global route (region densities, pin densities, overflow, the worst paths and
the picture) before it was routed, and most were routed and measured, since a whole build takes
about seven minutes on four threads. Trials P1 to P13 ran on the working tree before the
derivative's scripts were committed, and the variants of P11 to P13 were set on the make command
line or by switches in the hooks that were removed afterwards. Run R1 is the final build from
commit ``b8b9e6d`` with its sign-off run (``signoff run signoff/cibch_tx_rect.toml --record``).
Densities are cells over rows, taps included, and "block" is the whole die.

![routed layout of run R1, register files in green, the row band at the east edge](layout_rect.png)

Trials
------

P1
  First placement, 138.942 x 126.360 um from the release 1.4 base's cells, the pin and E1
  payload registers held to the west column by a placement region through detailed placement,
  scan pins east of the south bank. The probe's global route overflowed 583 gcells, 1,377
  horizontal tracks over in the column. The region kept every other cell out, so the payload's
  port buffers and the inverters between the pin and E1 registers piled up along its east edge
  (908 cells between x = 15 and 16 um) and every bit crossed the column three times.

P2
  The inverters joined the region, which was removed after global placement. Probe overflow
  12 gcells. Routed: 90 router violations, all on the north pins, whose first place was not on an
  M5 track, and 2.9 ps of setup at global route on ``scan_en`` from the south-east corner to the
  slave's flops at the north-west corner.

P3, P4
  North pins on the track grid, scan pins west of the south bank, payload hold margin 8 ps, the
  strap search from the L's own pitch (8.72 um). At the stock placement density (P3) the band
  ended 42.3% against the block's 38.6% after global route; with the bins held to the floor's
  41.6% budget (P4) the band ended 39.1% against 38.4%, the channels 36.6 to 44.1%.

P5, P6
  The row band sized from the 335.0 um2 that its region held in P3 and P4, and partial blockages
  holding the band and the channels to the block's planned density. The band met the block
  (38.6% against 38.7% at 41.6% bins, 38.1% against 39.0% at the stock density), but the caps
  moved nothing in the channels, which ended 35 to 44%.

P7 to P10
  The channels became placement regions of their read registers, which put them at 18 to 31% and
  the band at 43.1 to 43.5%. P7 also moved the payload's port buffers to their pin registers,
  which put the column 0.7 points over the block (0.5 points in a variant of P8, which left them
  where placement put them in its other variant); the grid generator dropped an added strap
  1.012 um from its neighbour (added straps now keep 1.1 um). The spare grid missed the bank
  mouths with rows centred on the die (P8), and the rows beside the shorter 64x64 files with the
  band's rows and an edge row at the north and south (P9, 73 cells up to 17.71 um away), until
  the reach clusters came in (P10). P9 was the
  routed trial whose cells (4,736.3 um2, 458.0 in the channels) fixed the outline at 139.158 x
  126.360 um. Sign-off of P10: setup +54.9 ps, hold +3.4 ps, but 27,462 placed cells without the
  spares (goal 27,100), 161.96 mW (goal 161.49 mW) and a spare flop at a chain's start 52.1 ps
  from the port registers' mean clock arrival (bar 50 ps).

P11
  No scan chain starts or ends on a spare flop, which put the port registers within 48 ps on P10's
  placement. The timing-driven placement had kept 2,717 trial buffers against the L's 1,511;
  keeping none left 1,318 slew violations for the repair after placement and 27,139 placed cells
  at the 41.6% bins, 27,100 at the stock density (162.69 mW).

P12
  Three variants of P11, each routed and its power read by sign-off.

  .. list-table::
     :header-rows: 1

     * - Variant
       - Placed cells without spares
       - Power (mW)
       - Band against block after global route
       - Channels
     * - channels as regions, E1 registers in the column
       - 27,192
       - 162.40
       - 43.5% against 38.8%
       - 17 to 27%
     * - channels free
       - 26,435
       - 161.62
       - 37.6% against 38.4%
       - 42 to 57%
     * - E1 registers free
       - 26,902
       - 161.64
       - 47.4% against 38.7%
       - 17 to 28%

P13
  Channels free and E1 registers free, at the 41.6% bins (26,639 cells, 161.47 mW) and at the stock
  density (26,695 cells, 161.31 mW, band 39.27% against 38.76%, channels 52 to 62%). The second
  was taken.

Final build, run R1
-------------------

The build from commit ``b8b9e6d`` equals the second P13 layout byte for byte. Sign-off gave
SIGNOFF PASS::

   PASS  slack        36 of 36 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 588 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cibch_tx_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - R1
   * - setup slack, func, SS
     - +54.9 ps
     - +66.9 ps
   * - hold slack, FF
     - +3.4 ps
     - +1.6 ps, a line's write enable into a register file
   * - port-register skew
     - 52.1 ps
     - 18.5 ps
   * - placed cells without the spares
     - 27,462
     - 26,695
   * - hold buffers, without the spares' chain links
     - 975, 958
     - 851, 837
   * - cell area
     - 4,628.4 um2
     - 4,614.1 um2
   * - power at TT on the workload
     - 161.96 mW
     - 161.31 mW
   * - static drop
     - 2.67%
     - 2.15%
   * - wire length
     - 365.8 mm
     - 308.8 mm
   * - utilization of the routed layout
     - 50.42%
     - 50.33%
   * - SLVT share
     -
     - 4.10%

The project's checks on R1 (``make signoff`` runs each): floorplan with the derivative's pin sides
on the placed and the routed DEF, spare check (73 clusters, 13.72 um routed), spare probe (28.94 um
and 300 cells out of reach without cluster 3), scan shift through the twelve chains, four-state
start-up on the final netlist, equivalence of the placed netlist to the patched RTL, no hold
buffer from ``pl_valid`` into the sequencer (+88.0 ps worst there), latency 4 cycles with one
cycle of loop margin on the patched RTL, and the hand-off views with 0 mismatches.

Regions after the global route::

   region               cells_um2  rows_um2  density pins_um2 peak_um2 gcells  against the block
   block                   4731.0   12206.7   38.76%     7.75    18.76     24
   west_column              394.8    1892.7   20.86%     3.18    13.17      0  -17.90 points
   band                    2577.6    6564.3   39.27%     8.11    15.53      2  +0.51 points, denser, open
   row_band                 336.6     873.4   38.54%     6.36    11.69      0  -0.22 points

The channels end 52.0 to 61.6%. Both items are open in ``signoff/pending``. The final global
route leaves 24 gcell edges over their adjusted capacity, all within their tracks, most of them
on M6 at the north-west corner, and the detailed route ends with 0 violations.

What was not checked
--------------------

The region figures of P1 to P13 are the flow's own reports. Only P10, P12, P13 and R1 had their
power read by sign-off, and only P10 and R1 went through a whole sign-off run. The trials were
read by the flow's worst paths at each stage, not by path class (``make path-classes`` was not
run on them), and the pictures were looked at for P1, P2 and R1 only.
