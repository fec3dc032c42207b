=============================
Release 1.5.2 sign-off (V9)
=============================

Run V9 was ``make signoff RELEASE=1`` on a clean clone of commit ``4ba742b``, with its build folder
empty at the start. It built every revision of releases 1.2 to 1.5 from the committed files, signed
each off with the release bars and ran every own check: 134 of 146 steps passed in 91 minutes.
Release 1.5.2 changes the testbench alone (run T3, ``runs/handshake_tests.rst``), so every
revision's bench and gate-level simulation ran with the new handshake cases and the random
handshake run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with the release bars
   * - ``cibch_tx_1_2``, ``cibch_tx_eco_1_2``, ``cibch_tx_1200``, ``cibch_tx_eco_1200``,
       ``cibch_tx_1_4``, ``cibch_tx_eco_1_4``, ``cibch_tx_rect``
     - SIGNOFF FAIL on bench, coverage, mutants and gatesim, each the open row of review row
       R1.5.2-1 in ``signoff/pending``; every other check passes, the record among them
   * - ``cibch_tx_1_4_metal``, ``cibch_tx_eco_1_4_metal``
     - SIGNOFF FAIL on the same four checks and on the frozen check's layer/M1, the 'tool:' row
       (24 nets, as in runs V7 and V8)

::

   SIGNOFF FAIL cibch_tx_1_4 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cibch_tx_eco_1_4 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cibch_tx_1_4_metal (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, frozen; not applicable: antenna, rebuilt, levels, faults
   failed: hs_mutants metal_bench metal_hs_mutants signoff_1_2 signoff_eco_1_2 signoff_1200 signoff_eco_1200 signoff_1_4 signoff_eco_1_4 signoff_1_4_metal signoff_eco_1_4_metal signoff_rect
   134 passed, 12 failed

The bench item that fails is the same on all nine configurations, the merged handshake run on the
first of the two cases of R1.5.2-1 (the run stops at its first failure)::

   fail run/test=handshake_sweep,reset=both,cases=handshake_cases.txt,seed=14: BENCH FAIL at 508897.001 ns:
     row 0 carries an inversion at bit 5 (lane 0 group 0 bit 5, payload) of
     core_reset_near_fabric_reset_slow_clk: ERRINJ write 5, address phase 508837.98 ns, which ended
     with ERROR (trial at clk 10.00 ns hclk 2.50 n ...

Coverage and the mutant check cannot run with a run that fails, and gate-level simulation fails
the same case on the synthesized and the final netlists, with every seed and with the flops
powered up at 1. The remaining 15 bench items, including the random handshake run, pass on every
configuration.

The record check of every configuration passed, so every layout figure of V8 came out again:
setup, hold, power, cells, cell area, wire length and the rest of ``runs/signoff.csv``. The
derivative's floorplan, placed and routed DEFs have the sha256 sums that run P14 found equal to
V8's (``163b8ec07bc4...``, ``9bcb886dc277...``, ``c414ffd299e5...``). The frozen check of both
metal-only revisions counted the same 24 nets as in V8, so the 'tool:' row stays.

The project's own steps that failed, and why:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``hs_mutants`` (``make handshake-mutants``)
     - 34 mutants, 28 caught, 6 listed as misses, 0 survivors; exits 1 because the merged run
       fails on the release 1.1 RTL itself
   * - ``metal_hs_mutants`` (``make handshake-mutants-1-4``)
     - the same on the release 1.4 RTL
   * - ``metal_bench`` (``make metal-bench``)
     - 17 runs, 1 not as expected: the merged handshake run on the release 1.4 RTL

The mutant counts equal those of run T3 on the same bench. The landing checks are recorded in the
README's release section.
