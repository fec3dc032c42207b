=============================
Release run of 1.6 (V10)
=============================

Run V10 is ``make signoff RELEASE=1 SIGNOFF_1_5=1`` on a clean clone of commit ``df9dd2f`` with
an empty build folder. It took 2 hours 40 minutes. It built every start of the release 1.6 ECOs,
the seven release 1.6 revisions and their views, signed off the seven new configurations and the
nine that release 1.6 supersedes with the release bars, and ran every own check: 212 of 236
steps passed. Every verdict line leaves out the checks that were not
applicable, the same on every configuration (lock, antenna, rebuilt, levels, faults, and frozen
for the bases):

.. code-block:: text

   SIGNOFF PASS cibch_tx_1_6: 29 passed
   SIGNOFF PASS cibch_tx_eco_1_6: 29 passed
   SIGNOFF PASS cibch_tx_1200_1_6: 29 passed
   SIGNOFF PASS cibch_tx_eco_1200_1_6: 29 passed
   SIGNOFF FAIL cibch_tx_1_6_metal (not signed off): 28 passed; failed: frozen
   SIGNOFF FAIL cibch_tx_eco_1_6_metal (not signed off): 28 passed; failed: frozen
   SIGNOFF FAIL cibch_tx_rect_1_6 (not signed off): 28 passed; failed: frozen
   SIGNOFF FAIL cibch_tx_1_2 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL cibch_tx_eco_1_2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL cibch_tx_1200 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL cibch_tx_eco_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL cibch_tx_1_4 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL cibch_tx_eco_1_4 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL cibch_tx_1_4_metal (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen
   SIGNOFF FAIL cibch_tx_eco_1_4_metal (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen
   SIGNOFF FAIL cibch_tx_rect (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

The four functional revisions are signed off. The three metal-only revisions fail only the frozen
check's M1 item, whose row starts with 'tool:' (the installed sign-off counts each via from M1
to M2 that differs from the start as a change of M1, and ``make metal-m1-check``, which stands in,
finds every such via inside a cell's M1 pin). The superseded configurations fail as in run V9, on
the bench, coverage, mutant and gate-level checks of review row R1.5.2-1, and the release 1.4
metal-only ones on the same M1 item.

Release 1.6 revisions
=====================

.. list-table::
   :header-rows: 1
   :widths: 24 11 9 11 12 11 12 10

   * - Revision
     - Setup
     - Hold
     - Shift
     - Power (TT)
     - Cell area
     - Placed cells
     - Hold buffers
   * - ``cibch_tx_1_6``
     - +69.8 ps
     - +2.5 ps
     - +708.8 ps
     - 160.06 mW
     - 4,403.2 um2
     - 25,854
     - 924
   * - ``cibch_tx_eco_1_6``
     - +55.5 ps
     - +2.7 ps
     - +708.8 ps
     - 160.06 mW
     - 4,403.2 um2
     - 25,854
     - 924
   * - ``cibch_tx_1200_1_6``
     - +39.1 ps
     - +2.3 ps
     - +529.6 ps
     - 192.65 mW
     - 4,507.3 um2
     - 27,029
     - 963
   * - ``cibch_tx_eco_1200_1_6``
     - +39.1 ps
     - +2.3 ps
     - +529.6 ps
     - 192.65 mW
     - 4,507.3 um2
     - 27,029
     - 963
   * - ``cibch_tx_1_6_metal``
     - +55.1 ps
     - +1.7 ps
     - +695.7 ps
     - 160.48 mW
     - 4,565.1 um2
     - 26,244 without spares
     - 1,166
   * - ``cibch_tx_eco_1_6_metal``
     - +55.1 ps
     - +1.7 ps
     - +695.7 ps
     - 160.48 mW
     - 4,565.1 um2
     - 26,244 without spares
     - 1,166
   * - ``cibch_tx_rect_1_6``
     - +66.9 ps
     - +1.6 ps
     - +506.5 ps
     - 161.31 mW
     - 4,614.1 um2
     - 26,695 without spares
     - 851

Every revision passes the testbench, gate-level runs, coverage (100% of lines and branches) and
the sign-off's mutant check (96.7% of all and 95% of control mutants) on its function, and its
layout, timing, power and drop checks. The seven DEFs equal those of run F5 byte for byte, as do
the six release 1.2, grade and release 1.4 starts against the working build of F5, and the three
metal-only starts passed their committed digests before their ECOs ran.

Superseded configurations
=========================

The nine configurations that release 1.6 supersedes ran with ``SIGNOFF_1_5=1``, as its starts
were built anyway. Each fails the bench, coverage, mutant and gate-level checks on the open rows
of review row R1.5.2-1, as in run V9, and the release 1.4 metal-only ones also the frozen M1
item. Every other check passed on each of them, the record among them, so every layout figure of
V9 came out again. Their layout checks (scan shift, four-state start-up, Vt share, floorplan,
hold buffers, regions and spares) passed as in V9.

Own checks
==========

Of the 236 steps, the 16 sign-off runs count as one step each, and the twelve that did not pass
are above. The 12 own checks that failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Steps
     - Why
   * - ``fix_*_four_state``, seven
     - the four-state start-up check of each release 1.6 netlist, 8 of 8 simulations with STATUS
       unknown (review row R1.6-5, open); the fixed RTL passes it on both functions
   * - ``fix_mutants``, ``fix_metal_mutants``
     - 42 mutants of the fixed handshake on each function, 35 caught by the testbench and seven
       not: the six listed misses of release 1.5.2, which the script does not take as listed for
       the fixed RTL, and ``absorbed reset: return may rise`` (review row R1.6-3)
   * - ``hs_mutants``, ``metal_hs_mutants``, ``metal_bench``
     - the release 1.1 and 1.4 RTL with the cases of R1.5.2-1, as in V9

Every other own check passed: the fixed RTL's testbench runs and cases (15 and 19 runs), the
property check proved on both fixed functions (56 s and 64 s) and failing the release 1.1 and
1.4 RTL with a take after an ERROR end, the fixed RTL's four-state start-up and latency, and for
each release 1.6 revision the scan shift, Vt share, hold buffers, floorplan against its start,
equivalence of its final netlist with the fixed RTL, and for the metal-only ones the wiring and
M1 against the start, the spares, the start digests and the digest probe. The lock was not
compared in this run, because the clone had no lock folder beside it (``N/A lock``); the
working tree's ``signoff lock`` passes on the same locked files, and the sign-off runs of run F5
compared it and passed.

What was not run: the landing checks are not part of V10 and ran on the landing commit. The
landing commit adds this record, the README, release 1.6 in ``doc/releases.rst``, the integration
notes' figures, a picture target and the text of three rows of ``signoff/pending``, and changes
nothing that a check runs.
