=========================
Release 1.4 sign-off (V7)
=========================

Release 1.4 adds the spare-cell base ``cibch_tx_1_4``, its framer growth ``cibch_tx_eco_1_4``,
and the metal-only fix of the release 1.4 function on each, ``cibch_tx_1_4_metal`` and
``cibch_tx_eco_1_4_metal`` (runs N1 to N3, ``spare_cells_1_4.rst``, ``metal_fix_1_4.rst``).
Run V7 is ``make signoff RELEASE=1`` on a clean clone of commit d46afa1, with ``build/`` an
empty cache folder. It rebuilt release 1.0's base and framer growth, which the floorplan checks
compare with, the release 1.2 and 1.3 revisions, the patched RTL of release 1.4 and its
synthesis, the spare-cell base, its framer growth and both metal-only fixes. It then built the
views of the eight revisions of releases 1.2 to 1.4, ran their eight sign-off configurations
with the release bars, three side by side, with signoff 1.6d, and every own check. The run took
77 minutes 4 s.

Run V6, the same command on commit c6f2d4a of an earlier history of release 1.4 that was not
kept, gave the same verdicts, 121 of 123 steps, in 76 minutes 24 s. Its sources were committed
again here as bb95a5e to b30e271. In V7, the routed DEFs of the four release 1.4 revisions and
the metal-only netlist of the base equal byte for byte those of a working build made from
those commits, and every figure of the eight configurations equals its row in
``runs/signoff.csv`` (runs N3, H4 and H2) to the precision recorded there. The figures of
releases 1.2 and 1.3 equal run V5's.

Verdicts
--------

::

    SIGNOFF PASS cibch_tx_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_1_4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL cibch_tx_1_4_metal (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL cibch_tx_eco_1_4_metal (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    failed: signoff_1_4_metal signoff_eco_1_4_metal
    121 passed, 2 failed

Both metal-only revisions fail on one item, which ``signoff/pending`` lists and the release bars
do not accept. It is the item that failed in run V6, with the same 24 nets and 116 vias:

::

    FAIL  frozen       13 of 14 items passed, 94 s (92 s on the framer growth)
            fail layer/M1: 24 changes: _04282_ (VIA12 new at 98.415 78.957), _04288_ (VIA12 new at
            128.763 82.125), _04289_ (VIA12 new at 131.139 80.649), _06187_ (VIA12 new at 123.039
            95.661), _08301_ (VIA12 new at 129.735 98.091) and 19 more [open: tool: ...]

Every other item of their frozen check passed (base layers, placement, clock tree, pins, outline,
V5 and M6 to M9), and so did every other check, among them equiv and rtl against the patched RTL,
gate-level simulation of the release 1.4 testbench on the synthesized and the final netlist of each,
DRC, LVS and the goals (0 cells added, removed, resized and moved, 26 nets rerouted of at most
26). The project's M1 check, which stands in, passed on both:

::

    116 vias to M1 differ, 0 of them outside the cells' M1
    PASS: the M1 mask is unchanged

Own checks of release 1.4
-------------------------

Every one passed:

* the spare-cell base: scan shift, four-state start-up, SLVT share (0.27%), floorplan at
  placement and against release 1.0's layout, strip wiring, 1,166 hold buffers of at most 1,866,
  the west arm 0.39 points below the block, the spare check at placement and on the final layout
  (13.74 um), and the spare check's probe, which fails with cluster 66 taken out;
* the framer growth: scan shift, four-state start-up, SLVT share, floorplan against the base,
  strip wiring, hold buffers, the west arm, and the spare check with every spare in its base place;
* the release 1.4 function: the seventeen testbench runs and both sweeps on the patched RTL, the
  new checks on the release 1.1 RTL (4 of 4 runs fail as required, the first with "row_data
  changed in a core reset while row_valid is 0"), the five runs that the sign-off bench leaves
  out, the 12 mutants of the changed expressions (12 caught), four-state start-up and latency
  (4 cycles, one cycle to spare in the loop);
* each metal-only revision: the wiring comparison (26 nets, on M2 to M5 and V1 to V4), the M1
  check, the equivalence proof against the patched RTL (EQUIVALENT), scan shift, four-state
  start-up, SLVT share, hold buffers and the spare check with the 11 spares taken (938 left);
* the paths from ``pl_valid`` of all four, with no hold delay into the sequencer.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``cibch_tx_1_4``
     - ``cibch_tx_eco_1_4``
     - ``cibch_tx_1_4_metal``
     - ``cibch_tx_eco_1_4_metal``
   * - setup slack, ps
     - +55.2
     - +55.2
     - +55.1
     - +55.1
   * - hold slack, ps
     - +1.7
     - +1.7
     - +1.7
     - +1.7
   * - shift setup slack, ps
     - +736.2
     - +736.2
     - +695.9
     - +695.9
   * - port skew, ps (bar)
     - 25.2 (50)
     - 25.3 (50)
     - 25.2 (50)
     - 25.3 (50)
   * - power at TT on the workload, mW
     - 160.48
     - 160.48
     - 160.48
     - 160.48
   * - placed cells (without the 1,095 spare and tie cells)
     - 27,339 (26,244)
     - 27,339 (26,244)
     - 27,339 (26,244)
     - 27,339 (26,244)
   * - cell area, um2
     - 4,565.1
     - 4,565.1
     - 4,565.1
     - 4,565.1
   * - static drop
     - 2.21%
     - 2.21%
     - 2.21%
     - 2.21%
   * - nets rerouted
     -
     - 737
     - 26
     - 26
   * - ``pl_valid`` into the sequencer, worst setup, ps
     - +89.6
     - +87.4
     - +88.7
     - +87.3

The test command (``.ci/run`` with an empty HOME on a clean clone of d46afa1, beside run V7)
passed 24 steps and failed none in 17.4 minutes, among them the metal-only function checks and
the spare-cell placement with its spare check and floorplan check.

Not signed off
--------------

``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal`` are not signed off, for the frozen
check's M1 item above. The SLVT share of a metal-only netlist, as the fix writes it with fill and
taps, reads 0.17% of 323,211 cells. Its logic cells are those of its start, whose share is 0.27%.

``runs/layout_1_4.png`` shows the routed spare-cell base, and ``runs/metal_fix_spares.png`` the
spares that the fix takes on it (``make picture-metal``). ``make picture-readme`` draws run V8's
layout of the base byte for byte as ``runs/layout_1_4.png`` and writes it in 32 colours as
``runs/layout_1_4_small.png``, which the README shows.
