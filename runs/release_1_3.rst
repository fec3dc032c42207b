=========================
Release 1.3 sign-off (V4)
=========================

Release 1.3 adds the 1.2 GHz speed grade of the release 1.1 function, its base on the frozen
outline and its framer growth (``flow_1200.rst``). Run V4 is ``make signoff RELEASE=1`` on a
clean clone of commit 08e998b, with ``build/`` an empty cache folder. It rebuilt every layout
from the sources: release 1.0's base and framer growth, which the floorplan checks compare with,
the release 1.2 base and framer growth, and the grade's synthesis, base and framer growth, the
three builds side by side. It then built the views of the four revisions of releases 1.2 and
1.3, ran their four sign-off configurations with the release bars, three side by side, and every
own check of the four revisions. Release 1.1's configurations, superseded by release 1.2, were
left out and run with ``SIGNOFF_1_1=1``. The run took 45 minutes. The release 1.2 and grade
layouts equal those of runs V3 and E byte for byte.

Verdicts
--------

::

    SIGNOFF PASS cibch_tx_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL cibch_tx_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cibch_tx_eco_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    failed: signoff_1200 signoff_eco_1200
    61 passed, 2 failed

Release 1.2 stays signed off. The grade's two configurations pass every check but the four
function checks at its clock, which stand in ``signoff/pending`` and which the release bars do
not let pass. Without the bars they are SIGNOFF OPEN (run H3). The bench's three failing runs
end with the same line at 0.833 ns::

    fail run/test=fabric_reset,seed=5: BENCH FAIL at 412.831 ns: pl_ready 0, expected 1 (hold 0)
    fail run/test=first_access,seed=6: BENCH FAIL at 232.687 ns: pl_ready 0, expected 1 (hold 0)
    fail run/test=ahb,seed=7: BENCH FAIL at 638.011 ns: pl_ready 0, expected 1 (hold 0)

The locked testbench counts ``clk`` edges at the period it is given, and builds each half period
to its 1 ps time step, so at 0.833 ns its clock runs at 0.834 ns. After about 400 ns a HOLD
change shortly before a ``clk`` edge (0.06 to 0.73 ns in the three failing runs) is counted after
it, and the bench expects the old ``pl_ready`` at the third edge, where the RTL changes it as the
interface specifies. In a traced
run of ``test=fabric_reset`` seed 5, HOLD rose at 410.630 ns, the synchronizer's stages at
410.745 and 411.579 ns and ``pl_ready`` fell at 412.413 ns, the third edge. Ten of sixteen seeds
of that run fail at 0.833 ns and none at 0.834 or 1.0 ns. Gate-level simulation fails the same
runs on both netlists, and coverage and mutants cannot run while a run fails. The step
``r13_bench_0834`` (``make grade-bench``) passed the twelve runs at 0.834 ns.

The 61 passed steps were the sources, the three builds, the views, the checks of the patched
RTL (four-state start-up, latency at 1.0 and at 0.833 ns, the two bench runs that the release 1.1
sign-off bench leaves out), eight own checks of each base and seven of each framer growth, the
grade's bench at 0.834 ns, the two release 1.2 sign-off runs, four path excerpts, four reports of
the paths from ``pl_valid``, the path classes of three revisions, two east cuts, four timing model excerpts and
the hold reports of both releases. The own checks of each grade revision were the scan shift
through every chain (658 shift cycles at 10 ns), the four-state start-up with the shortest
power-up reset at the eight clock pairs, the SLVT share (3.92%), the floorplan against its
targets and against the release 1.0 layout, the strip and notch wiring, at most 1,866 hold
buffers (963) and the west arm's density (34.99% against 35.39%).

Before and after
----------------

Release 1.2 runs ``clk`` at 1.0 GHz and release 1.3 at 1.2 GHz, each against its own limits.
Slack is at SS in func mode and hold at FF, with extracted parasitics and 5% derates. The class
figures come from ``make path-classes`` on sign-off's SS parasitics, which reproduces sign-off's
worst slack within 0.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.2 base
     - 1.2 framer growth
     - 1.3 base
     - 1.3 framer growth
   * - setup slack, ps
     - +69.8
     - +55.5
     - +39.1
     - +39.1
   * - worst path
     - payload reduction
     - payload reduction
     - count of rows sent
     - count of rows sent
   * - payload reduction, E1 to E2, ps
     - +69.5
     -
     - +41.6
     - +40.6
   * - ``pl_valid`` into the sequencer, ps
     - +93.1
     - +90.1
     - +46.3
     - +51.1
   * - flop line read select to E2, ps
     - +103.2
     -
     - +43.7
     -
   * - old group reduction, read to E2, ps
     - +132.4
     -
     - +85.2
     -
   * - row register, E3 to E4, ps
     - over +250
     -
     - +174.9
     -
   * - register file read and write, ps
     - over +250
     -
     - over +250
     -
   * - hold slack, ps
     - +2.5
     - +2.7
     - +2.4
     - +2.4
   * - port skew, ps (bar)
     - 10.5 (50)
     - 10.3 (50)
     - 29.9 (41.7)
     - 29.9 (41.7)
   * - RVT, LVT, SLVT of the final netlist
     - 90.91%, 8.32%, 0.77%
     - same
     - 79.80%, 16.27%, 3.92%
     - same
   * - placed cells
     - 25,851
     - 25,851
     - 27,026
     - 27,026
   * - cell area, um2
     - 4,402.9
     - 4,402.9
     - 4,507.0
     - 4,507.0
   * - hold buffers (delay cells)
     - 924 (697)
     - 924
     - 963 (615)
     - 963
   * - power at TT on the workload, mW
     - 160.06 at 1.0 GHz
     - 160.06
     - 192.49 at 1.2 GHz
     - 192.50
   * - register files, mW (estimate)
     - 133.25
     -
     - 159.45
     -
   * - clock network, mW
     - 4.01
     -
     - 4.95
     -
   * - registers, mW
     - 12.21
     -
     - 14.90
     -
   * - other logic, mW
     - 10.38
     -
     - 12.93
     -
   * - hold buffers, mW
     - 0.21
     -
     - 0.27
     -
   * - static drop, worst rail
     - 2.21% (VDD)
     - 2.21%
     - 2.90% (VDD, 20.3 mV)
     - 2.90%
   * - wire length, um
     - 311,438
     - 302,143
     - 324,739
     - 315,516
   * - M6 segments at the east cut, against tracks left
     - 453 of 1,235
     - not measured
     - 490 of 1,235
     - not measured

The worst path of each release::

    1.2 base  func SS setup  +69.8 ps  from u_input.payload[242] to g_lane[0].u_parity.payload_partial[5]  13 cells  largest FAx1 134 ps
    1.3 base  func SS setup  +39.1 ps  from u_control.rows_sent[0] to u_control.rows_sent[31]  20 cells  largest SDFHx1 108 ps, OR5x1 (SLVT) 46 ps
    1.3 eco   func SS setup  +39.1 ps  the same path
    1.3 base  func FF hold    +2.4 ps  from hwdata[8] to u_ahb.held_position[8]  4 cells
    1.3 base  shift SS setup +529.6 ps  from u_ahb.held_write to u_control.insert_pending  (the 833 ps bound between the clocks)

Synthesis at 833 ps took the payload reduction from 11 cells and 837.0 ps of cell delay to 12
cells and 701.8 ps, with 4 to 10 ps of wire delay in both, and the grade's worst path moved to the
count of rows sent, which the framer growth does not touch. No hold cell lies on a path from
``pl_valid`` into the sequencer in either grade revision. One delay cell stands on the branch to
the valid chain's first register. The framer growth moved and resized no cell and rerouted 770
nets. The drop rises with the grade's register file power and the logic's at 1.2 GHz, and its
worst point is again the ``clk`` tree's root buffer under the north edge.

Pictures
--------

``runs/layout_1200.png`` shows the routed grade base, drawn by ``make picture-1-2`` with
``PICTURE_1_2_DEF`` set to the grade's final DEF, with the register files in green and the
framer's notch at the lower left.

What was not run
----------------

Release 1.1's and 1.0's configurations and own checks were not run (superseded). The grade's
gate-level simulation, coverage and mutants could not run at 0.833 ns, and were not run at
0.834 ns. The grade's framer growth repaired no hold. The east cut of the framer-growth revisions
was not measured.
