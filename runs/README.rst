====
Runs
====

Each row is one run of the flow or of synthesis that decided something. The records beside
this file give the cause, the fix and the figures before and after. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; hold is at the fast corner.
Area is standard-cell area without macros, taps or fill.

The pictures beside this file were drawn by the picture targets of the Makefile (``spares_taken_1_6_metal.png`` by the release 1.6 metal-only form of ``make picture-fix-metal`` in the build of run F5, and ``eco_cells_1_6_metal.png`` by ``make picture-fix-metal`` in the build of run F7), and the
compressed waveforms in ``handshake_proofs/`` and ``survivor_proofs/`` were written by ``make
handshake-proofs`` and ``make survivor-proofs``, those in ``handshake_tests/`` by ``make
handshake-rtl-traces``, and those in ``handshake_safety/`` by ``make handshake-safety-released``
and ``make handshake-safety``, and compressed with ``gzip -9 -n``. The tables beside the last
ones were written from them by ``formal/handshake_safety/trace_table.py``. The tables in ``fix_eco_1_6/``
were copied from the build of run F5, where ``make fix-eco`` and ``make fix-metal-eco`` wrote them,
and those in ``fix_eco_joint_reset/`` from the build of run F7, where the same targets wrote them. The file ``four_state_mend/m2/results.txt`` was
written by ``four_state_mend/m2/run_m2.py`` in run M2, and ``four_state_mend/m3/results.txt`` by
``four_state_mend/m3/run_m3.py`` in run M3. The records
that show or cite them name the run that made each.

Runs N1 to N3, T2 and V6 name commits of an earlier history of release 1.4 that was not kept.
Its sources were committed again as ``bb95a5e`` to ``b30e271``, and run V7 rebuilt release 1.4
from them with the same verdicts and with every figure as recorded by run N3.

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
   * - W0 base with the region reports
     - a1274c1
     - GDS
     - +42.2 (flow)
     - 0
     - +9.5 (flow)
     - 2 gcells after repair, in the pin band, closed by the detailed route
     - 0 (router)
     - 4,566
     - west_arm_density.rst
   * - W1 80% over the whole west arm
     - a1274c1 with the setting
     - global route
     - +22.6 (global route)
     - 0
     - not read
     - 64 gcells after repair
     - not routed
     - n/a
     - west_arm_density.rst
   * - W2 60% over the payload pin band
     - 364fa79
     - GDS, slack and electrical checks
     - +93.4
     - 0
     - +8.4
     - 32 gcells after repair, at the arm's east end and the notch corner, closed by the detailed route
     - 0 (router)
     - 4,607 (flow)
     - west_arm_density.rst
   * - W3 pin registers held in the band
     - a1274c1 with the setting
     - global route
     - +19.1 (global route)
     - 0
     - not read
     - 43 gcells after repair
     - not routed
     - n/a
     - west_arm_density.rst
   * - W4 pin and E1 registers held in the band
     - a1274c1 with the setting
     - global route
     - +16.5 (global route)
     - 0
     - not read
     - 190 gcells after repair
     - not routed
     - n/a
     - west_arm_density.rst
   * - W5 W2 and W3 together
     - a1274c1 with the setting
     - global route
     - +6.7 (global route)
     - 0
     - not read
     - 47 gcells after repair
     - not routed
     - n/a
     - west_arm_density.rst
   * - E2 ECO with the blockage fix, on the base of b4cf2b0
     - f953cae
     - frozen, placement, goals, slack checks
     - +58.6
     - 0
     - +5.0
     - incremental
     - 0 (router)
     - 4,608
     - eco_framer_growth.rst
   * - T1 make signoff of both revisions, clean clone, base of F3
     - 3fafcc7
     - base SIGNOFF PASS, ECO failed the record check only (new goal figure not yet recorded)
     - +58.6
     - 0
     - +5.0 (ECO), +9.1 (base)
     - incremental (ECO)
     - 0
     - 4,608
     - signoff_both.rst
   * - F4 make signoff of both revisions with --record, clean clone
     - 8a8e296
     - SIGNOFF PASS, both
     - +93.4 (base), +100.0 (ECO)
     - 0
     - +8.4
     - 32 gcells closed by the detailed route (base), 783 nets rerouted (ECO)
     - 0
     - 4,649
     - signoff_both.rst
   * - V1 release 1.0, make signoff RELEASE=1, clean clone
     - 079baa8
     - SIGNOFF PASS with the release bars, both
     - +93.4 (base), +100.0 (ECO)
     - 0
     - +8.4
     - as F4
     - 0
     - 4,649
     - release_1_0.rst
   * - H1 sign-off of both handshake revisions with --record, on the build of V1 with the
       handshake ECO made in place
     - bdb6629
     - SIGNOFF PASS, both (lock not applicable outside the project folder)
     - +93.5 (base), +100.0 (framer growth)
     - 0
     - +8.4
     - 169 nets rerouted (each)
     - 0
     - 4,652
     - release_1_1.rst
   * - V2 release 1.1, make signoff RELEASE=1 of all four revisions, clean clone
     - 6a0c71c
     - SIGNOFF PASS with the release bars, all four
     - +93.4 (1.0 base), +100.0 (1.0 framer growth), +93.5 (1.1 base), +100.0 (1.1 framer
       growth)
     - 0
     - +8.4
     - as F4 (1.0), 169 nets rerouted (1.1)
     - 0
     - 4,649 (1.0), 4,652 (1.1)
     - release_1_1.rst
   * - M1 hold buffers, hold need, flow against sign-off hold and power of the four V2 layouts
     - b430524
     - measurement of the V2 build, nothing built
     - n/a
     - n/a
     - +8.4 at sign-off, +10.6 in the flow after repair
     - n/a
     - n/a
     - n/a
     - hold_power_1_1.rst
   * - K1 release 1.2 flow, setup and hold repaired apart, provisional margins, stock padding
     - 60a2c8e without -hold_missed_only
     - global route
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - flow_1_2.rst
   * - K2 K1 with no padding beyond the margin
     - 60a2c8e
     - GDS, partial sign-off (slack passed)
     - +55.6 at global route, +82.0 in the flow's final report
     - 0
     - +4.3 at global route
     - 8 gcell edges at global route
     - 0
     - not read
     - flow_1_2.rst
   * - K3 derived margins by class, chains stitched again by clock leaf
     - 5b09fff
     - GDS
     - +21.1 at global route, +56.2 in the flow's final report
     - 0
     - +6.2 at global route
     - 9 gcell edges at global route
     - 0
     - 4,403 (sign-off of H2)
     - flow_1_2.rst
   * - H2 sign-off of both release 1.2 revisions with --record, on the build of K3
     - 5b09fff
     - SIGNOFF PASS, both
     - +69.8 (base), +55.5 (framer growth)
     - 0
     - +2.5 (base), +2.7 (framer growth)
     - 0 router violations
     - 0
     - 4,403
     - release_1_2.rst
   * - K4 trial of the pin branch move and the ``pl_valid`` hold repair on K3's database after
       the tree
     - 59e718e
     - trial on the saved database, failed where the pin branch stopped one buffer short of the
       mean; every case passes with the fix of commit 43c748a
     - +81.5 from ``pl_valid`` into the sequencer, before and after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - flow_1_2.rst
   * - V3 release 1.2, make signoff RELEASE=1 on a clean clone, releases 1.1 and 1.2
     - 7d82c6b
     - SIGNOFF PASS with the release bars, all four; 41 of 41 steps
     - +93.5 (1.1 base), +100.0 (1.1 framer growth), +69.8 (1.2 base), +55.5 (1.2 framer
       growth)
     - 0
     - +8.4 (1.1), +2.5 (1.2 base), +2.7 (1.2 framer growth)
     - 169 nets rerouted (1.1 handshake ECO), 729 (1.2 framer growth)
     - 0
     - 4,652 (1.1), 4,403 (1.2)
     - release_1_2.rst
   * - G1 the release 1.2 layouts at 833 ps, and the grade's hold margins
     - 3fad17c
     - partial sign-off of both 1.2 revisions against the grade's limits (slack, clocks,
       electrical, ir)
     - -97.2 (base), -111.5 (framer growth)
     - -5,626, -5,713
     - +2.5, +2.7
     - n/a
     - n/a
     - 4,403
     - measure_1_2_at_1200.rst
   * - A grade, release 1.2 flow at 833 ps
     - f9c4602
     - GDS, whole sign-off (port skew 47.1 ps and pl_valid's port buffer failed)
     - +45.7
     - 0
     - +5.9
     - not read
     - 0
     - 4,543
     - flow_1200.rst
   * - B1 grade, E1 payload registers at the reduction, placed again without timing
     - not committed
     - placement
     - -101.3 at placement
     - not read
     - n/a
     - n/a
     - n/a
     - not read
     - flow_1200.rst
   * - B2 grade, E1 payload registers at the reduction, placed again with timing
     - e37a5a8
     - GDS
     - -10.2 at placement, +25.3 at global route, +36.1 on the flow's final parasitics
     - 0 at the end
     - not signed off
     - 11 gcell edges at global route
     - not read
     - not read
     - flow_1200.rst
   * - C grade, ``scan_en``'s setup paths left out of the flow
     - 8a5a703
     - GDS, and the framer-growth ECO on it as a trial (partial sign-off of the trial)
     - +16.1 at placement, +37.8 at global route; +53.0 at sign-off of the trial
     - 0
     - +1.1 (trial)
     - 20 gcell edges at global route
     - not read
     - not read
     - flow_1200.rst
   * - D grade, derived margins and the first port buffer step
     - not committed
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - flow_1200.rst
   * - E grade, the grade's flow
     - 4908209
     - GDS, and the framer-growth ECO on it as a trial; partial sign-off of both
     - +16.1 at placement, +13.6 at global route, +39.1 at sign-off (base and trial)
     - 0
     - +2.4
     - 15 gcell edges at global route
     - 0
     - 4,507 (H3)
     - flow_1200.rst
   * - H3 sign-off of both grade revisions with --record, on the build of E
     - 6ebecbc
     - SIGNOFF OPEN, both (open: bench, coverage, mutants, gatesim)
     - +39.1 (base), +39.1 (framer growth)
     - 0
     - +2.4, +2.4
     - 0 router violations, 770 nets rerouted (framer growth)
     - 0
     - 4,507
     - flow_1200.rst
   * - V4 release 1.3, make signoff RELEASE=1 on a clean clone, releases 1.2 and 1.3
     - 08e998b
     - SIGNOFF PASS with the release bars for both 1.2 revisions; the grade's two fail on the
       function checks in ``signoff/pending``; 61 of 63 steps
     - +69.8 (1.2 base), +55.5 (1.2 framer growth), +39.1 (1.3 base and framer growth)
     - 0
     - +2.5, +2.7 (1.2), +2.4 (1.3)
     - 729 nets rerouted (1.2 framer growth), 770 (1.3)
     - 0
     - 4,403 (1.2), 4,507 (1.3)
     - release_1_3.rst
   * - T1 testbench clock, the function checks on the old and the new bench
     - 5d06f5d, f0ae978
     - bench, coverage, mutants and gate-level simulation of ``cibch_tx_1_2`` and
       ``cibch_tx_1200``; the three grade runs that failed pass at 0.833 ns, nothing changes
       at 1.0 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - testbench_clock.rst
   * - H4 sign-off of both grade revisions with --record, on the new testbench clock
     - 9152026
     - SIGNOFF PASS for ``cibch_tx_1200`` (28 passed) and ``cibch_tx_eco_1200`` (29 passed),
       with ``signoff/pending`` empty
     - +39.1 (both)
     - 0
     - +2.4 (both)
     - 770 nets rerouted (framer growth)
     - 0
     - 4,507
     - testbench_clock.rst
   * - V5 release 1.3.1, make signoff RELEASE=1 on a clean clone, releases 1.2 and 1.3
     - 9c56d52
     - SIGNOFF PASS with the release bars for both 1.2 and both 1.3 revisions; 64 of 64 steps
     - +69.8 (1.2 base), +55.5 (1.2 framer growth), +39.1 (1.3 base and framer growth)
     - 0
     - +2.5, +2.7 (1.2), +2.4 (1.3)
     - 729 and 770 nets rerouted by the framer growths, as in V4 (equal layouts)
     - 0
     - 4,403 (1.2), 4,507 (1.3)
     - release_1_3_1.rst
   * - N1 spare-cell base of release 1.4 and its framer growth
     - 4e72c87
     - routed, 73 spare clusters (1,095 cells), spare check, floorplan check and scan shift pass
     - +45.3 (flow)
     - 0
     - +2.8 (flow)
     - 0
     - 0
     - 4,565
     - spare_cells_1_4.rst
   * - N2 metal-only fix of the release 1.4 function on both spare-cell revisions
     - 4e72c87
     - 11 spares taken, 26 nets changed on M2 to M5 and V1 to V4, netlist proved equal to the
       patched RTL
     - +130.8 worst through the changed pins (flow)
     - 0
     - +72.4 through the changed pins (flow)
     - 0
     - 0 (routing session)
     - 4,565
     - metal_fix_1_4.rst
   * - N3 sign-off of the four release 1.4 revisions with --record
     - 7b3b56d
     - every check passes but the frozen check's M1 item of both metal-only revisions, which
       ``signoff/pending`` lists
     - +55.2 (spare-cell revisions), +55.1 (metal-only)
     - 0
     - +1.7
     - 737 nets rerouted by the framer growth, 26 by each fix
     - 0
     - 4,565
     - spare_cells_1_4.rst
   * - T2 testbench of the release 1.4 function, on the patched and the release 1.1 RTL
     - c6f2d4a
     - 17 of 17 runs pass on the patched RTL, 14 of 17 fail on the release 1.1 RTL; 100% of lines
       and branches, 29 of 30 and 19 of 20 mutants, 12 of 12 of the changed expressions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - testbench_1_4.rst
   * - V6 release 1.4, make signoff RELEASE=1 on a clean clone, releases 1.2, 1.3 and 1.4
     - c6f2d4a
     - SIGNOFF PASS with the release bars for both 1.2, both 1.3 and both spare-cell revisions;
       SIGNOFF FAIL for both metal-only revisions on the pending frozen M1 item alone; 121 of 123
       steps pass
     - +69.8, +55.5 (1.2), +39.1 (1.3), +55.2 (1.4 spare-cell), +55.1 (1.4 metal-only)
     - 0
     - +2.5, +2.7 (1.2), +2.4 (1.3), +1.7 (1.4)
     - 729, 770 and 737 nets rerouted by the framer growths, 26 by each fix
     - 0
     - 4,403 (1.2), 4,507 (1.3), 4,565 (1.4)
     - release_1_4.rst
   * - V7 release 1.4 again, make signoff RELEASE=1 on a clean clone of this history
     - d46afa1
     - as V6: SIGNOFF PASS with the release bars for both 1.2, both 1.3 and both spare-cell
       revisions; SIGNOFF FAIL for both metal-only revisions on the pending frozen M1 item alone;
       121 of 123 steps pass in 77 minutes
     - +69.8, +55.5 (1.2), +39.1 (1.3), +55.2 (1.4 spare-cell), +55.1 (1.4 metal-only)
     - 0
     - +2.5, +2.7 (1.2), +2.4 (1.3), +1.7 (1.4)
     - 729, 770 and 737 nets rerouted by the framer growths, 26 by each fix
     - 0
     - 4,403 (1.2), 4,507 (1.3), 4,565 (1.4)
     - release_1_4.rst
   * - P1 to P10 trials of the rectangular derivative: outline, regions, pins, straps and spares
     - working tree on 7d46d17 (P10 as committed in 472e5b1)
     - routed, P10 signed off
     - +54.9 (P10)
     - 0
     - +3.4 (P10)
     - 583 gcells at P1's probe, 0 to 36 after global route from P3 on
     - 90 in P2, 0 from P3 on
     - 4,628 (P10)
     - layout_rect.rst
   * - P11 to P13 trials of the derivative's placed cells and power
     - working tree on 472e5b1 to 7d46d17
     - routed, power read by sign-off
     - +35.5 to +64.2 (flow's own)
     - 0
     - n/a
     - 2 to 24 gcell edges after global route, within their tracks
     - 0
     - 4,603 to 4,628
     - layout_rect.rst
   * - R1 the derivative, final build and sign-off with --record
     - b8b9e6d
     - SIGNOFF PASS
     - +66.9
     - 0
     - +1.6
     - 24 gcell edges over their adjusted capacity after global route, within their tracks
     - 0
     - 4,614
     - layout_rect.rst
   * - V8 release 1.5, make signoff RELEASE=1 on a clean clone
     - 80df145
     - SIGNOFF PASS with the release bars for the derivative, both 1.2, both 1.3 and both
       spare-cell revisions; SIGNOFF FAIL for both metal-only revisions on the pending frozen M1
       item alone; 141 of 143 steps pass in 86 minutes
     - +66.9 (1.5), +69.8, +55.5 (1.2), +39.1 (1.3), +55.2 (1.4 spare-cell), +55.1 (1.4 metal-only)
     - 0
     - +1.6 (1.5), +2.5, +2.7 (1.2), +2.4 (1.3), +1.7 (1.4)
     - as V7, and R1's for the derivative
     - 0
     - 4,614 (1.5), 4,403 (1.2), 4,507 (1.3), 4,565 (1.4)
     - release_1_5.rst
   * - Q1 proofs of the sign-off's surviving mutants on the release 1.0, 1.1 and 1.4 RTL
     - e9b00b8
     - ``line_read_enable_1`` proved on all three; ``payload_gate`` undecided after 1,500 s on
       all three, no difference in 12 cycles; the negative check differs in cycle 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - survivor_proofs.rst
   * - Q3 the payload gate's survivor on an unknown-load model, release 1.0, 1.1 and 1.4 RTL
     - 3bf8eab
     - proved on all three in both encodings (11 to 27 s each); the negative check fails in
       cycle 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - survivor_proofs.rst
   * - Q2 proofs of the six handshake mutants that the testbench leaves alive, release 1.1 and
       1.4 RTL
     - 94bf8a0
     - all six differ from the RTL with a late synchronizer (12 to 49 ``clk`` edges); the
       negative check differs in every model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handshake_proofs.rst
   * - P14 the derivative and the release 1.4 base built again after the floorplan script change
     - e9b00b8
     - placed and routed DEFs of the derivative and placed DEF of the 1.4 base equal to V8's
       byte for byte
     - as V8
     - 0
     - as V8
     - as V8
     - 0
     - as V8
     - release_1_5_1.rst
   * - N4 the frozen check of ``cibch_tx_1_4_metal`` again on V8's layout, signoff 1.6d
     - 80df145
     - OPEN, layer/M1 with 24 nets as in V8; 13 of 14 items pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_5_1.rst
   * - T3 testbench runs for the handshake mutants, release 1.1 and 1.4 RTL
     - 10c2306
     - 28 of 34 handshake mutants caught on both RTL versions, 6 listed, 0 survivors (two on
       1.4 before); the merged handshake run fails on the RTL itself by two cases (review row
       R1.5.2-1); with those left out 12 of 12 runs, 100% of lines and branches, 29 of 30 and
       19 of 20 mutants on all three benches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handshake_tests.rst
   * - V9 release 1.5.2, make signoff RELEASE=1 on a clean clone
     - 4ba742b
     - SIGNOFF FAIL with the release bars for all nine configurations on bench, coverage, mutants
       and gatesim (review row R1.5.2-1), the metal-only revisions on the frozen M1 item too;
       every record check passes; 134 of 146 steps pass in 91 minutes
     - as V8
     - 0
     - as V8
     - as V8
     - 0
     - as V8
     - release_1_5_2.rst
   * - V10 release 1.6, make signoff RELEASE=1 SIGNOFF_1_5=1 on a clean clone
     - df9dd2f
     - SIGNOFF PASS for the four functional release 1.6 revisions, FAIL for the three metal-only
       ones on the frozen M1 item alone, FAIL for the nine superseded ones as in V9; every record
       check passes; 212 of 236 steps pass in 2 hours 40 minutes
     - +39.1 to +69.8
     - 0
     - +1.6 to +2.7
     - n/a
     - 0
     - 4,403.2 to 4,614.1
     - release_1_6.rst
   * - L1 digests of the five metal-only starts, their check and its probe, on a build of e4d532e
     - 55d60c2
     - 5 of 5 starts pass their digest; a copy with its entries reordered passes, and one with a
       spare moved by one site fails and names it; the derivative's DEF has V9's sha256, the
       release 1.4 starts V9's cell counts and wire lengths
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - layout_digests.rst
   * - F1 property check of the core-bound handshake on the release 1.1 and 1.4 RTL
     - edaf068
     - both fail with a take after an ERROR end and no core reset between, as required; the
       release 1.1 RTL also ends an access with OKAY without its own take after close fabric
       resets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handshake_safety.rst
   * - F2 nine forms of the handshake fix, judged by the testbench and the property check
     - 5729ccd, property check again at the commit of F3
     - one passes both on both RTL versions; the others fail the testbench and the check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handshake_safety.rst
   * - F3 the release 1.6 handshake patch on both functions, with its 42 mutants
     - the commit that adds the record of F3
     - testbench 14 and 18 of 14 and 18 runs pass, property check proved on both, netlists
       equivalent, four-state check of the netlist fails 8 of 8; mutants 33 caught by the
       testbench, 30 killed by the check, 3 killed only by the check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handshake_safety.rst
   * - F4 bench cases of the fix for the three mutants that only the property check kills
     - the commit that adds the record of F4
     - three cases catch two of them on both functions, 35 of 42 mutants caught; the third
       differs only from power-up states that no bench can set
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handshake_safety.rst
   * - F5 the release 1.6 ECOs on the seven starts, and one sign-off run of each
     - sources of ``fb281b2``
     - routed; four functional revisions SIGNOFF PASS, three metal-only OPEN on the frozen M1 item
     - +39.1 to +69.8
     - 0
     - +1.6 to +2.7
     - n/a
     - 0
     - 4,403.2 to 4,614.1
     - fix_eco_1_6.rst
   * - F6 the twelve-run four-state start-up check on the fixed synthesis, the seven release 1.6
       netlists and the release 1.2 netlist
     - the bench of ``09a23a0``, layouts rebuilt from the scripts of V10
     - fails 12 of 12 on every release 1.6 netlist, passes 12 of 12 on the release 1.2 netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four_state_mend.rst
   * - M1 53 RTL forms of the handshake against the property check and a part-level four-state
       run
     - release 1.6 RTL of both functions
     - no form passes both; five pass the property check on both functions and stay unknown or lock
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four_state_mend.rst
   * - M2 141 more RTL forms and a control, against the property check and the four-state
       start-up of the handshake modules (``make handshake-four-state-part``)
     - release 1.6 RTL of the release 1.1 function, scripts in ``four_state_mend/m2/``
     - no form passes both; 62 pass all 32 four-state cases and fail the property check; the
       control (release 1.6 unchanged) passes the property check alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four_state_mend.rst
   * - M3 eleven more RTL forms and form ga of M1 again, against the same two checks
     - release 1.6 RTL of the release 1.1 function, scripts in ``four_state_mend/m3/``
     - no form passes both; the eleven pass all 32 four-state cases and fail the property check;
       ga passes the property check and no access of the four-state cases ends with OKAY
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four_state_mend.rst
   * - M4 RTL forms with an asynchronous force of both flag loops (the joint reset), against the
       same two checks and the testbench
     - release 1.6 RTL of both functions; the last form is ``eco/handshake_1_6/four_state.patch``
       at ``4c4c548``
     - forms j1 to j3 and f4, r3 pass both checks; j3 passes every testbench run and is the mend
       of review row R1.6-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four_state_mend.rst
   * - F7 the release 1.6 ECOs with the joint reset on the seven starts, and two sign-off runs of
       each (``--record``, then the release bars)
     - 2063dce (figures recorded at 7ff4532)
     - whole sign-off, SIGNOFF PASS on all seven
     - +38.0 to +69.8
     - 0
     - +1.7 to +8.9
     - n/a
     - 0
     - 4,409.6 to 4,621.5
     - fix_eco_joint_reset.rst
