=============================================
Testbench clock at any period (T1)
=============================================

The release 1.1 testbench, which is the locked testbench with ``eco/handshake/bench.patch``
applied, built each ``clk`` half period from delays rounded to its 1 ps time precision. At
``+period_ns=0.833`` that gave 0.417 ns high and 1 ps plus 0.416 ns low, so the clock ran at
0.834 ns while the edge count (``clk_edge_number``, ``clear_of_clk_edge`` and what uses them)
assumed 0.833 ns. After about 400 ns a HOLD change just before a ``clk`` edge was counted after
it, and the bench expected the old ``pl_ready`` at the third edge. In run V4 the grade's sign-off
bench failed three runs on it (``test=fabric_reset`` seed 5 ended with "BENCH FAIL at
412.831 ns: pl_ready 0, expected 1 (hold 0)"), and gate-level simulation, coverage and mutants
failed with them. At 1.0 ns and at every locked clock pair the delays are exact, so only periods
off the 2 ps grid drift.

Fix
---

Commit f0ae978 places every edge at a time computed from the clock's origin,
``clk_origin + (n + offset) * clk_period``, where n counts the edges since the origin. The
generator rounds that time to the nearest 1 ps step itself, and a time halfway between two
steps goes to the earlier one, so the edges never drift and lie at most 0.5 ps early. The edge
count adds half a time step, because an edge placed 0.5 ps early would otherwise be counted as
the previous edge, which is the same error as the fault. An event in an edge's own time step
therefore counts at that edge, as it always did at exact periods. A new check at every rising
edge ends the run with BENCH FAIL when the edge lies more than 0.5 ps after the time that the
edge count gives it. An edge more than 0.5 ps early is counted as the previous edge and so shows
nearly a period late. The check holds through the sweeps' period changes, since it uses the
origin and period that apply to each edge. The handshake sweep also takes ``+pairs=FILE``
(default ``tests/cases/clock_pairs.txt``), for the grade's pairs.

The patched testbench changes by 31 lines added and 6 removed. ``eco/handshake/bench.patch``
changes by 77 insertions and 51 deletions, of which 43 and 43 are renumbered hunk headers and
one and one the index line; every other hunk is unchanged. No other check, stimulus, tolerance,
run, seed or message changes, and ``tb/``, the locked pairs file and both limits files are as
locked.

A finer time precision for the testbench was tried and left out. With only the time precision
set to 1 fs, some stimulus delays that are off the 1 ps grid at exact periods moved (the
``rst_n`` delay in 0.8 ps steps, the sweep's fabric trial phases and the ``hclk`` stretches). At
1.0 ns one printed port change of ``test=fabric_reset`` seed 5 moved, 11 of
``test=core_reset`` seed 4 and 12,227 of the fabric sweep.

Same results where the old clock was exact
------------------------------------------

A port monitor bound to the design for this comparison only (not kept) printed every change on
every port with its time. Its output and the bench's whole log were identical between the old
and new bench for ``test=workload``, ``core_reset``, ``fabric_reset``, ``first_access``,
``ahb`` and ``core_access_reset`` at 1.0 ns, for both sweeps at the locked pairs, and for
``test=fabric_reset`` seed 5 at 1.5 against 2.5 ns and at 4.0 against 10 ns.

The function checks were then run on the old bench at commit 5d06f5d and on the new one at
commit f0ae978, from the same RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Old bench
     - New bench
   * - ``cibch_tx_1_2`` bench at 1.0 ns
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - ``cibch_tx_1_2`` coverage
     - 177 of 177 lines, 64 of 64 branches
     - 177 of 177 lines, 64 of 64 branches
   * - ``cibch_tx_1_2`` mutants
     - 29 of 30, 19 of 20 in control logic
     - 29 of 30, 19 of 20, the same mutants and verdicts
   * - ``cibch_tx_1_2`` gate-level simulation
     - 24 of 24
     - 24 of 24
   * - ``make handshake-bench`` (release 1.0 runs and both sweeps)
     - 14 of 14 pass
     - 14 of 14 pass, same sweep report lines
   * - ``make handshake-sweep-10`` (release 1.0 RTL, must fail)
     - both sweeps fail
     - both sweeps fail at the same first failure
   * - ``make handshake-mutants``
     - 28 of 34 caught, 6 believed equivalent
     - 28 of 34 caught, 6 believed equivalent, same list
   * - ``cibch_tx_1200`` bench at 0.833 ns
     - 3 of 12 runs fail (run V4)
     - 12 of 12 runs pass
   * - ``cibch_tx_1200`` gate-level simulation
     - 6 of 24 fail (run V4)
     - 24 of 24
   * - ``cibch_tx_1200`` coverage and mutants
     - cannot run (run V4)
     - 177 of 177 lines, 64 of 64 branches; 29 of 30, 19 of 20, the same mutants as at 1.0 ns
   * - ``test=fabric_reset`` seeds 1 to 16 at 0.833 ns (``make grade-seeds``)
     - 7 fail
     - 16 pass
   * - the same at 1.001 ns
     - 9 fail
     - 16 pass
   * - ``make bench-clock-probe`` (old generator, must fail)
     - none
     - fails as required

The sign-off rows come from ``signoff run --only bench,coverage,mutants,gatesim``, the others
from the simulator that ``make handshake-bench`` uses. The old bench in that simulator passes
seed 5 at 0.833 ns, which the sign-off build fails. The two simulators may order the events of
one time step differently, which was not traced. Run V4's record gives ten and six failing
seeds, from runs that were not kept.

The grade's sweeps now also run ``clk`` at 0.833 ns against ``hclk`` at 2.5 and 10 ns from
``tests/cases/clock_pairs_1200.txt``, which holds every locked pair and these two. Release 1.2's
sign-off bench keeps the locked pairs. The new pairs report, in the sign-off build::

    fabric sweep clk 0.83 ns hclk 2.50 ns: 64 trials, 79 OKAY, 0 ERROR, longest access 15 of 16 hclk cycles, least margin 0, longest wait after a reset 16 of 17
    fabric sweep clk 0.83 ns hclk 10.00 ns: 54 trials, 66 OKAY, 0 ERROR, longest access 12 of 13 hclk cycles, least margin 0, longest wait after a reset 13 of 14
    core sweep clk 0.83 ns hclk 2.50 ns: 305 trials, 134 OKAY, 171 ERROR, longest access 7 of 12 hclk cycles, least margin 0, longest wait after a reset 25 of 26
    core sweep clk 0.83 ns hclk 10.00 ns: 855 trials, 327 OKAY, 528 ERROR, longest access 7 of 11 hclk cycles, least margin 0, longest wait after a reset 22 of 23

The grade's twelve runs took 7.0 s of simulation in the sign-off build, against the 40 s that
the design description allows.

Sign-off of the grade (H4)
--------------------------

With the pending list empty, both grade configurations were signed off with ``--record`` on
the grade's build of run E at commit 9152026::

    SIGNOFF PASS cibch_tx_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cibch_tx_eco_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of ``runs/signoff.csv`` equals run H3's but two. The workload now ends at 1,816 ns
in place of 1,819 ns, because its clock runs at 0.833 ns and no longer at 0.834 ns, and the
power estimated from its activity rises with the shorter run from 192.49 to 192.65 mW (base)
and from 192.50 to 192.65 mW (framer growth).

The check seen to fail
----------------------

``make bench-clock-probe`` applies ``tests/old_clock_generator.patch`` to a copy of the patched
testbench, which restores the old generator and keeps the new check, and runs
``test=fabric_reset`` seed 5 at 0.833 ns. It must fail with the new check's message, and did::

    fail     0.2 s  test=fabric_reset,seed=5
                 first failure: BENCH FAIL at 1.251 ns: clk edge 2 rose 1.5 ps after its counted time 1.2495 ns

The same copy in the sign-off build, from a scratch configuration, failed with the same line.
The probe is a step of ``make ci`` and of ``make signoff``.

Not covered
-----------

The check bounds only ``clk``. The ``hclk`` generator still rounds each half period, which is
exact at every ``hclk`` period that the runs use (2.5 and 10 ns). The port trace comparison
was made in the simulator of ``make handshake-bench`` only.
