=========================
West arm density
=========================

The west arm above the ECO strip (x 0 to 68.364 um, y 59.130 to 97.872 um) was placed at 37.9%
against a block average of 33.4% in run R1, and the global route left its few overflowing gcells
in or beside it. It was measured as "Density and congestion control in place and route" reads a
hotspot (sections 1.1 and 5.1): cell density, pin density and global-route overflow by region.
The placement probe (``make flow-probe``) and the global-route stage
(``5_global_route_regions.rpt``) now print these figures for every region of the floorplan,
with the pin density of the densest 5.4 um square. A band 15.12 um deep along the strip's top
edge, the room that the 1,412 pin and E1 payload registers take at the placement density of
0.5, is measured as the region ``pin_band``.

Cause
-----

The arm was not dense as a whole but along the strip's top edge. In run W0, the base of
b4cf2b0 rebuilt at a1274c1 with the new reports and with the same figures, the pin band was
placed at 41.6%, with squares at 64% to 78% after the global route, while the arm's north-west
corner under L0.1 held almost no cells. The band's pin density was 8.57 pins/um2 against the
block's 6.82, and its densest square 20.6, three times the block. Both gcells that still
overflowed after the global route's repairs lie in the band, under the M9 strap at x = 49.4 um,
whose via stacks lower the horizontal capacity there. Their nets are payload port nets and the
logic beside them.

The cells in the arm, placed (W0):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - payload pin register
     - 381
     - 138.9
   * - E1 payload register
     - 364
     - 132.7
   * - input buffers of the payload ports
     - 408
     - 29.9
   * - lane 0 payload reduction, up to its partial register
     - 1,687 and 31 flops
     - 269.1
   * - lane 0 old-group reductions and their registers (L0.1 to L0.3)
     - 758 and 153 flops
     - 170.3
   * - second and third payload copies and the cells before them
     - 577 and 392 flops
     - 169.1
   * - taps, edge cells and the rest
     - 
     - 60.7

The placer draws the pin registers away from their pins toward the east arm, where the row
register and the lane 1 reduction wait. Only 331 of the 706 pin registers sit in the band, on
average 33.8 um from their pin and 18.4 um along the edge, so the payload wires run east along
the strip's top edge. After the clock tree, 1,441 hold buffers, two a bit, sit on the payload
inputs, because the port's minimum input delay is 0 while the pin register's clock comes through
the tree and its clock gate, and 1,271 more sit on scan inputs. Those in the arm add 2,564 pins
there, which lifts the band to 51.8% and 10.8 pins/um2 at the global route.

Fix
---

Section 5.3 of the reference matches a hotspot on high pin density with one partial blockage
that lowers the local density by 10 to 15 points. The global placement now sees a partial
blockage over the pin band with a highest density of 60%. The placement density of 0.5 then
holds the band near 27%. The detailed placement of this flow takes a partial blockage for a
hard one and emptied the band in the first attempt, so the blockage is created before the
global placement and removed after it. The E1 registers, the lane 0 reduction and the payload
copies leave the band for the rest of the arm, the north bank's mouth and the notch corner, and
some pin registers go east with them.

Each setting below was judged at the global route. The overflow is counted after the repairs of
that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Arm placed (block)
     - Overflowing gcells
     - Setup after global route
   * - W0
     - base
     - 37.9% (33.4%)
     - 2
     - +31.1 ps
   * - W1
     - partial blockage of 80% over the whole arm
     - 30.0% (33.5%)
     - 64
     - +22.6 ps
   * - W2 (kept)
     - partial blockage of 60% over the pin band
     - 31.8% (33.5%)
     - 32
     - +24.3 ps
   * - W3
     - pin registers held in the pin band by a region
     - 30.1% (33.5%)
     - 43
     - +19.1 ps
   * - W4
     - pin and E1 registers held in the pin band
     - 40.3% (33.7%)
     - 190
     - +16.5 ps
   * - W5
     - W2 and W3 together
     - 30.2% (33.5%)
     - 47
     - +6.7 ps

Every setting that lowers the arm sends more of the payload's eastward wiring through the
arm's east end and the notch corner. There the overflow sits under the straps at x = 58.1,
62.4 and 66.8 um. In W3 the overflow gathered under the strap on the arm's east edge, on the
nets from the pin registers to the E1 registers.

Result
------

W2 was taken to GDS. The detailed route ended with 0 violations. The figures are from the
probe after placement, the region report after the global route and the flow's final report:

.. list-table::
   :header-rows: 1

   * - Figure
     - W0
     - W2
   * - Density placed: block, west arm, pin band, notch corner
     - 33.4%, 37.9%, 41.6%, 36.5%
     - 33.5%, 31.8%, 26.7%, 38.4%
   * - Pins/um2 placed: block, west arm, pin band
     - 6.82, 7.83, 8.57
     - 6.83, 6.68, 5.60
   * - Densest square placed, pin band (pins/um2)
     - 20.6
     - 12.4
   * - Density after global route: block, west arm, pin band, notch corner
     - 36.2%, 43.0%, 51.8%, 43.1%
     - 36.5%, 37.4%, 36.1%, 45.6%
   * - Pins/um2 after global route: block, west arm, pin band
     - 7.35, 8.95, 10.82
     - 7.42, 7.90, 7.72
   * - Global route, first pass: overflowing edges by layer
     - 3 (M2 1, M6 2)
     - 37 (M2 11, M4 5, M5 1, M6 20)
   * - Global route, after repairs: gcells in the arm, in the notch corner
     - 2, 0
     - 30, 30 (29 in both)
   * - Hold buffers: all, on payload inputs, on scan inputs
     - 3,372, 1,441, 1,271
     - 3,730, 1,830, 1,488
   * - Pin registers in the band, mean distance to their pin
     - 331, 33.8 um
     - 247, 38.6 um
   * - Setup WNS: placed, clock tree, global route, final
     - +61.6, +33.2, +31.1, +42.2 ps
     - +97.6, +24.1, +24.3, +73.0 ps
   * - Hold WNS, final
     - +9.5 ps
     - +8.4 ps
   * - Detailed route violations, wire length
     - 0, 310,752 um
     - 0, 320,978 um
   * - Standard-cell area, final, without taps and fill
     - 4,566 um2
     - 4,607 um2

The sign-off command, run on W2 with ``--only slack,electrical``, passed both checks::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 212 s
    figures: period_ns=1 setup_slack_ns=0.093435 hold_slack_ns=0.008384

against +58.6 ps of setup and +9.1 ps of hold at the base's sign-off (run F3).

From the probe of W2::

    region           cells_um2  rows_um2  density    pins  pins_um2  peak_um2 gcells over_h over_v
    block               4363.9   13043.7    33.5%   89057      6.83     19.99      5      7      0
    west_arm             814.1    2563.9    31.8%   17131      6.68     19.99      3      3      0
    pin_band             271.3    1015.2    26.7%    5688      5.60     12.41      3      3      0

The arm is placed below the block's density, and the band's pin density is below the block's.
The hold buffers and clock buffers of the later stages fill the band again, so after the global
route the arm is 0.9 points above the block. The global route overflows by one track on more
gcells than before, now at the notch corner, and the detailed route closes them all. Section
6.2 of the reference counts such overflow as not worth density or timing. Here the setup slack
at the final report rose by 31 ps, and 358 more hold buffers and 3% more wire were the cost.

The framer-growth ECO was rebuilt on W2 with ``make eco``. With the pins at the strip's top
edge, the pin registers lie 31.2 um from their pins on average, against 25.9 um on the base,
because 459 of them stand outside the band. The ECO's route ended with 0 violations, and the
revision fills 48.2% of the new L (47.9% on the base). Its sign-off configuration, run with
``--only slack,electrical,frozen``, passed all three::

    PASS  frozen       3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 234 s
    PASS  slack        36 of 36 items passed, 235 s
    figures: period_ns=1 setup_slack_ns=0.10004 hold_slack_ns=0.008408

against +58.6 ps and +5.0 ps in run E1.

Not checked
-----------

Of the sign-off checks only slack, electrical and, for the ECO, frozen were run on W2. DRC, LVS,
drop, antennas, the routing and placement checks and the function checks are unchecked on
both revisions until the next whole sign-off. An earlier clock branch for the pin register could
cut the payload hold buffers, but it is a clock-tree change and was not tried.
