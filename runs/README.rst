====
Runs
====

Each row is one run of the flow or of synthesis that decided something. The records beside
this file give the cause, the fix and the figures before and after. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; hold is at the fast corner.
Area is standard-cell area without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1 synthesis, 2 parity stages
     - dce63ab
     - synthesis
     - +37 (ideal clocks)
     - 0
     - -20.6 (ideal)
     - n/a
     - n/a
     - 3,261
     - first_synthesis.rst
   * - S2 synthesis, 3 parity stages
     - fad8229
     - synthesis
     - +9 (ideal clocks)
     - 0
     - -20.6 (ideal)
     - n/a
     - n/a
     - 3,522
     - first_synthesis.rst
   * - P1 plan outline, 2 parity stages
     - dce63ab
     - detailed placement
     - +82.2
     - 0
     - -6.1 (before the tree)
     - 16 gcell edges (probe)
     - 2,278 (route probe)
     - 3,950
     - plan_outline_place.rst
   * - P2 plan outline, 3 parity stages
     - e7f79b1
     - detailed placement
     - +75.0
     - 0
     - -5.2 (before the tree)
     - not probed
     - not routed
     - 4,068
     - plan_outline_place.rst
   * - R1 frozen outline
     - 8375862
     - GDS
     - +62.9 (flow, extracted)
     - 0
     - +8.8
     - 3 gcell edges, closed by the detailed route
     - 0
     - 4,668
     - freeze_route.rst
   * - F1 make signoff, clean clone
     - 1400f9a
     - whole sign-off
     - +95.6
     - 0
     - +8.2
     - 3 gcell edges, closed by the detailed route
     - 0
     - 4,668
     - signoff_first_whole.rst
   * - F2 make signoff after the grid fix
     - 5ce688e
     - whole sign-off
     - +58.6
     - 0
     - +9.1
     - not read
     - 0
     - 4,608
     - grid_drop_fix.rst
   * - F3 make signoff, final
     - 20989cd
     - SIGNOFF PASS
     - +58.6
     - 0
     - +9.1
     - not read
     - 0
     - 4,608
     - signoff_pass.rst
   * - E1 ECO sign-off
     - 99b66c6
     - SIGNOFF PASS
     - +58.6
     - 0
     - +5.0
     - incremental, 742 nets
     - 0
     - 4,608
     - eco_framer_growth.rst
   * - F1r rebuild of F1
     - 1400f9a
     - GDS, slack check
     - +95.6
     - 0
     - +8.2
     - 3 gcell edges, closed by the detailed route
     - 0 (router)
     - 4,668
     - grid_drop_fix.rst
   * - F2r routed base
     - b4cf2b0
     - GDS, slack check
     - +58.6
     - 0
     - +9.1
     - 4 gcell edges, closed by the detailed route
     - 0 (router)
     - 4,608
     - grid_drop_fix.rst
   * - G0 grid of F1 on the base
     - b4cf2b0 with the grid files of 1400f9a
     - GDS, slack check
     - +95.6
     - 0
     - +8.2
     - 3 gcell edges, closed by the detailed route
     - 0 (router)
     - 4,668
     - grid_drop_fix.rst
   * - G1 file stacks alone
     - 1400f9a with the stacks of 5ce688e
     - GDS, slack check
     - +44.6
     - 0
     - +8.3
     - 5 gcell edges, closed by the detailed route
     - 0 (router)
     - 4,621
     - grid_drop_fix.rst
   * - G2 added straps alone
     - 1400f9a with the straps of 5ce688e
     - GDS, slack check
     - +72.0
     - 0
     - +8.0
     - 1 gcell edge, closed by the detailed route
     - 0 (router)
     - 4,645
     - grid_drop_fix.rst
