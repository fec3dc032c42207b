============
Make targets
============

The Makefile builds every revision of ``cibch_tx`` from its own checkout and the installed
tools, and runs the project's checks on them. It includes the make files of ``tools/``, which hold
the tool commands (``tools/README.rst`` names the tool that runs each step). Each release has its
own work folders under ``build/``, which may be a link to a cache folder, so the releases' layouts
can be built side by side. Synthesis, the source copies, the ECOs and the metal-only fixes are
redone when the content of their inputs changes, not their dates. Targets that name a file (the
synthesized netlist, the patched source lists, the content stamps and the GDS of each ECO) are
build outputs and are left out below, as are pattern rules.

A target is called as ``make TARGET NAME=value``, and the variables listed with it are those
that a caller is expected to set. Every check below exits with a non-zero status when it fails,
and a check that cannot read its input fails too.

Landing checks
==============

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``ci``
     - The test command (``scripts/ci.sh``). It makes the sources, the three syntheses and the
       model test first, then runs eight lanes side by side: the release 1.0 placement with the
       scan shift, four-state and latency checks, the equivalence proof of the placed netlist,
       the early sign-off and the floorplan check; the placements of release 1.2, the grade, the
       spare-cell base and the derivative, each with its landing checks; the function checks of
       the sign-off command on release 1.0, the handshake, the grade, the metal-only revisions
       and the derivative; the proof of the patched RTL, the testbench's clock probe and the
       property check of the released handshake, and a lane of the release 1.6 fix (its
       testbench runs, its property check on both functions and the equivalence of both fixed
       netlists). It keeps going after a failure and ends with the count of passed and failed
       steps (39 steps with the fix), and fails if any step failed.
     -
   * - ``model-test``
     - Runs the reference model's own test (``tests/test_model.py``).
     -
   * - ``signoff-function``
     - The sign-off command's lock, design, bench, coverage and mutants checks of
       ``signoff/cibch_tx.toml``, which need the sources alone. Fails on the command's verdict.
     - ``SIGNOFF``
   * - ``signoff-early``
     - The early sign-off (constraints and taps) on the placed release 1.0 design.
     - ``SIGNOFF``
   * - ``check-floorplan``
     - Holds the placed DEF and its scan chains to the floorplan and scan targets (utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers) with
       ``scripts/check_floorplan.py``.
     -
   * - ``equivalence-place``
     - Proves the placed netlist equal to the RTL.
     -

The landing checks of the later releases are listed with their release below.

Sign-off
========

``make signoff`` runs ``scripts/signoff.sh``, which rebuilds everything from a clean checkout:
synthesis, the release 1.0 base to GDS and its framer growth (the floorplan checks compare with
them), the patched RTL's synthesis, the release 1.2 base and its framer growth, the grade's
synthesis, base and framer growth, the spare-cell base, its framer growth and the metal-only fix
of both, the derivative, and the hand-off views of the revisions that it signs off. It then runs
the sign-off configurations of releases 1.2 to 1.5, at most three side by side, and every own
check of those revisions: scan shift, four-state start-up at the shortest power-up reset, SLVT
share, floorplan against its targets and the release 1.0 layout, strip and notch wiring, at most
1,866 hold buffers, the west arm's density and the paths from ``pl_valid``, with the latency at
1.0 and 0.833 ns, the sixteen seeds and the clock probe. For release 1.4 it adds the spare check
and its probe, the release 1.4 testbench runs, their failure on the release 1.1 RTL and the
mutants, and for each metal-only revision the wiring comparison, the M1 check and the
equivalence proof against the patched RTL. For the derivative it adds its floorplan, spare,
region and utilization checks and the proof of its placed netlist. It ends with the path classes,
east cuts, timing model figures and hold reports of the release record, prints every step's
result and fails if any step failed. Run V7 took 77 minutes and run V8 86 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Variable
     - Effect
   * - ``RELEASE=1``
     - Applies the release bars (``--release``), under which an open item of
       ``signoff/pending`` fails.
   * - ``SIGNOFF_ARGS``
     - Further arguments of every sign-off run. ``SIGNOFF_ARGS=--record`` writes
       ``runs/signoff.csv``.
   * - ``SIGNOFF_1_1=1``
     - Adds release 1.1's configurations, handshake ECO and own checks.
   * - ``SIGNOFF_1_0=1``
     - Adds release 1.0's configurations and own checks.
   * - ``SIGNOFF``
     - The sign-off command of the single-configuration targets (default ``signoff``).

Release 1.0 flow
================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``all``
     - The default target, ``place``.
     -
   * - ``synth``
     - Synthesizes the RTL into ``build/synth/cibch_tx.v`` and prints the SLVT share of the
       netlist. Fails on a synthesis error.
     - ``RTL_DIR``, ``SYNTH_DIR``, ``SYNTH_SDC``, ``PARITY_STAGES`` (3)
   * - ``synth-stamp``
     - Rewrites synthesis's content stamp when an input changed. Called by ``synth``.
     -
   * - ``equivalence``
     - Proves a netlist equal to the RTL, with the scan outputs removed and ``scan_en`` held at
       0. Only a proof passes, and a time-out or an undecided proof fails. ``tools/tools.mk``
       also defines this target, and ``handshake-equivalence`` and ``metal-equivalence``, under
       the equivalence tool's own name.
     - ``EQ_NETLIST``, ``EQ_DIR``, ``EQ_HINTS``, ``EQ_WALL_S`` (3600)
   * - ``flow-inputs``
     - Copies the flow settings and hooks, the netlist and the constraints into the flow's work
       folder, each only when its content changed.
     - ``FLOW_CONFIG``, ``FLOW_WORK``, ``FLOW_NETLIST``, ``FLOW_SDC``, ``FLOW_HOME``
   * - ``flow-floorplan``, ``flow-place``, ``flow-cts``, ``flow-grt``, ``flow-route``,
       ``flow-final``
     - The layout flow of OpenROAD-flow-scripts through each stage, with the settings of
       ``FLOW_CONFIG`` (by default ``flow/config.mk``). Detailed routing takes eight threads.
     - as ``flow-inputs``
   * - ``place``
     - The release 1.0 design through placement.
     -
   * - ``final``
     - The release 1.0 base to GDS.
     -
   * - ``flow-probe``
     - Region densities and a global route probe of the congestion after placement, with the
       flow's routing layers.
     - as ``flow-inputs``
   * - ``flow-clock-report``
     - Clock figures of one stage at the slow and fast corners.
     - ``CLOCK_STAGE`` (``6_final``)
   * - ``flow-strip``
     - Lists the nets in the ECO strip of the routed base.
     -
   * - ``eco``
     - The framer-growth ECO on the routed base (``eco/framer_growth.tcl``) and its GDS merge,
       into ``build/eco``. Prints the utilization of the new L.
     - ``ECO_DIR``
   * - ``eco-stamp``
     - Rewrites the ECO's content stamp when its base or scripts changed. Called by ``eco``.
     -
   * - ``restitch-check``
     - The floorplan check and the scan shift simulation of a restitch trial's layout, netlist
       and chains.
     - ``RESTITCH_DIR``

Release 1.1 handshake
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``handshake-src``
     - Copies the sources into ``build/handshake/src`` and applies the patches of
       ``eco/handshake/``. A hunk that fails or needs fuzz stops the copy.
     -
   * - ``handshake-src-stamp``
     - Rewrites the copy's content stamp. Called by ``handshake-src``.
     -
   * - ``handshake-synth``
     - Synthesizes the patched RTL with the base's script and settings.
     -
   * - ``handshake-equivalence``
     - Proves the patched RTL's netlist, or ``EQ_NETLIST``, equal to the patched RTL.
     - ``EQ_NETLIST``, ``EQ_DIR``
   * - ``handshake-eco``, ``handshake-eco-base``, ``handshake-eco-eco``
     - The functional ECO of release 1.1 on the routed database of each release 1.0 revision, or
       of both, into ``build/handshake/base`` and ``build/handshake/eco``, with the change list
       and the GDS merge. Fails when the ECO session fails.
     - ``HANDSHAKE_DIR``, ``HANDSHAKE_THREADS``
   * - ``handshake-stamps``
     - Rewrites the content stamps of both ECO revisions. Called by the ECO targets.
     -

Release 1.2
===========

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``r12-place``, ``r12-cts``, ``r12-grt``, ``r12-final``
     - The release 1.2 flow (``flow/config_1_2.mk``) on the patched RTL's netlist through each
       stage, in ``build/flow_1_2``.
     - ``FLOW_1_2_WORK``
   * - ``r12-eco``
     - The framer-growth ECO on the release 1.2 base, with the release 1.0 script, into
       ``build/eco_1_2``.
     - ``ECO_1_2_DIR``
   * - ``signoff-early-1-2``
     - The early sign-off of ``signoff/cibch_tx_1_2.toml`` on the release 1.2 placement.
     -
   * - ``check-floorplan-1-2``
     - The floorplan check of the release 1.2 placement.
     -
   * - ``equivalence-place-1-2``
     - Proves the release 1.2 placed netlist equal to the release 1.1 RTL.
     -
   * - ``restitch-trial``
     - The release 1.2 chain restitch on a saved database after the tree, in a session of its
       own. Fails when ``RESTITCH_ODB`` is not given or the session fails.
     - ``RESTITCH_ODB``, ``RESTITCH_DIR``
   * - ``flow-step-trial``
     - Makes the payload pin registers late and the ``pl_valid`` ends short on a database saved
       after the tree, runs the release 1.2 pin branch move and hold repair of those ends on it,
       one case a session, and fails where a step does not do what the flow counts on (run K4).
       Fails too when ``flow/config_1_2.mk`` does not export five hold margins.
     - ``TRIAL_ODB``, ``TRIAL_DIR``, ``TRIAL_CASES``

Release 1.3 grade
=================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``grade-synth``
     - Synthesizes the release 1.1 RTL at 833 ps with ``constraints/cibch_tx_1200_func.sdc``,
       into ``build/synth_1200``.
     -
   * - ``r13-place``, ``r13-cts``, ``r13-grt``, ``r13-final``
     - The grade's base (``flow/config_1200.mk``) through each stage, in ``build/flow_1200``.
     - ``FLOW_1200_WORK``
   * - ``r13-eco``
     - The framer-growth ECO on the grade's base, into ``build/eco_1200``.
     - ``ECO_1200_DIR``
   * - ``r13-trial-e1``
     - The grade with the E1 payload registers moved to their reductions (runs B1 and B2), to
       GDS in ``build/flow_1200_e1``.
     - ``FLOW_1200_E1_WORK``
   * - ``signoff-early-1200``, ``check-floorplan-1200``, ``equivalence-place-1200``
     - The early sign-off of ``signoff/cibch_tx_1200.toml``, the floorplan check and the proof
       against the release 1.1 RTL, on the grade's placement.
     -

Release 1.4 spares and metal-only
=================================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``metal-src``
     - Copies the sources into ``build/metal/src`` and applies the release 1.1 patches and the
       release 1.4 patches of ``eco/metal_fix/``. A hunk that fails or needs fuzz stops the copy.
     -
   * - ``metal-src-stamp``
     - Rewrites the copy's content stamp. Called by ``metal-src``.
     -
   * - ``metal-synth``
     - Synthesizes the patched RTL, the reference of the metal-only revisions and the
       derivative's netlist.
     -
   * - ``metal-equivalence``
     - Proves a netlist (``EQ_NETLIST``) equal to the patched RTL.
     - ``EQ_NETLIST``, ``EQ_DIR``, ``EQ_HINTS``
   * - ``r14-place``, ``r14-cts``, ``r14-grt``, ``r14-final``
     - The spare-cell base (``flow/config_1_4.mk``) through each stage, in ``build/flow_1_4``.
     - ``FLOW_1_4_WORK``
   * - ``r14-eco``
     - The framer-growth ECO on the spare-cell base, into ``build/eco_1_4``.
     - ``ECO_1_4_DIR``
   * - ``metal-fix-base``, ``metal-fix-eco``
     - The metal-only fix on each spare-cell revision, into ``build/metal_1_4`` and
       ``build/metal_eco_1_4``, with the fix's change list, the spares taken
       (``spares_used.tsv``), the changed nets, the wiring comparison against the start and the
       timing through the changed pins before and after. Fails when a session fails or the
       wiring comparison finds a change outside the fix's nets and layers.
     - ``METAL_1_4_DIR``, ``METAL_ECO_1_4_DIR``, ``METAL_THREADS``
   * - ``metal-stamps``
     - Rewrites the content stamps of both fixes. Called by the fix targets.
     -
   * - ``check-spares-1-4``
     - The spare check (``scripts/check_spares.py``) on the placed spare-cell base: clusters,
       reach of 15 um, ties, chains and count.
     -
   * - ``spare-probe``
     - Runs the spare check with cluster 66 taken out, and must see it fail with cells more than
       15 um from every cluster.
     - ``SPARE_PROBE_DIR``
   * - ``check-floorplan-1-4``, ``signoff-early-1-4``
     - The floorplan check and the early sign-off of ``signoff/cibch_tx_1_4.toml`` on the
       spare-cell placement.
     -
   * - ``equivalence-place-1-4``
     - Proves the placed spare-cell netlist, spares included, equal to the release 1.1 RTL.
     -
   * - ``metal-m1-check``
     - Compares the vias to M1 of two layouts with the cells' M1, and fails when a via that
       differs lies outside a cell's M1.
     - ``METAL_M1_START``, ``METAL_M1_FINAL``

Release 1.5 derivative
======================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``rect-place``, ``rect-cts``, ``rect-grt``, ``rect-final``
     - The derivative (``flow/config_rect.mk``) on the patched RTL's netlist through each stage,
       in ``build/flow_rect``.
     - ``FLOW_RECT_WORK``
   * - ``rect-probe``
     - Region densities and a global route probe of the derivative's placement.
     -
   * - ``rect-floorplan-report``
     - Prints the derivation of the outline, banks, pins, regions and straps
       (``flow/floorplan.py`` for the rectangle).
     -
   * - ``signoff-early-rect``
     - The early sign-off of ``signoff/cibch_tx_rect.toml`` on the derivative's placement.
     -
   * - ``check-floorplan-rect``
     - The floorplan check in its rectangular mode: die within the locked area, pins by edge,
       layer and place, keep-outs, macro slots and orientation, added straps, chains, routing
       layers.
     -
   * - ``check-spares-rect``, ``check-spares-rect-final``
     - The spare check on the placed and on the routed derivative, with 73 clusters expected.
     -
   * - ``spare-probe-rect``
     - Runs the spare check with cluster 3 taken out, and must see it fail.
     - ``SPARE_PROBE_RECT_DIR``
   * - ``equivalence-place-rect``
     - Proves the derivative's placed netlist equal to the patched RTL.
     -
   * - ``rect-regions-place``
     - Reports the derivative's region and pin densities after placement.
     -
   * - ``rect-regions``
     - Holds the west column, the band between the banks, the row band and the eight channels to
       the block's density after global route. Fails on a denser region unless
       ``signoff/pending`` lists it as open.
     -
   * - ``rect-utilization``
     - Reports the utilization of the routed derivative, and fails when the layout cannot be
       read.
     -
   * - ``rect-layout-regions``
     - Region densities of the routed derivative without its fill.
     - ``RECT_REGION_DIR``

Handshake property check
========================

The check covers the core-bound handshake of ``u_ahb`` and ``u_control`` alone, with the
reset synchronizer, and proves its properties without a bound on depth (section Core-bound
handshake of the specification, and the record ``runs/handshake_safety.rst``). A proof that is
not reached within the time limit fails, and so does a counterexample of any other kind than the
one expected.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``handshake-safety-released``
     - Runs the check on the release 1.1 and release 1.4 RTL, each of which must fail with a
       take after an access that ended with ERROR and no core reset between them. The traces
       are kept as ``taken_after_error.vcd`` in ``build/proofs/handshake_safety/``.
     - ``HANDSHAKE_SAFETY_DIR``
   * - ``handshake-safety-fix``
     - Runs the check on the RTL with the release 1.6 fix, of both functions, each of which must
       be proved.
     - ``HANDSHAKE_SAFETY_DIR``
   * - ``handshake-safety-mutants``
     - Runs the check on each mutant of ``scripts/handshake_mutants.py --fix`` on both fixed RTL
       versions (``formal/handshake_safety/mutants.py``) and lists each as killed, passing or
       undecided. It judges and fails on nothing.
     - ``HANDSHAKE_SAFETY_DIR``
   * - ``handshake-safety``
     - Runs the check on the RTL in ``HANDSHAKE_SAFETY_RTL``, which must be proved.
       ``HANDSHAKE_SAFETY_ARGS`` can add the trial restrictions of the record
       (``--define POWER_UP_ROUNDS=12``, ``--define MIN_FABRIC_RESET=5``,
       ``--define RESET_LIMIT=1``), which the release does not use, or ``--property NAME`` to check
       one property alone.
     - ``HANDSHAKE_SAFETY_RTL``, ``HANDSHAKE_SAFETY_ARGS``, ``HANDSHAKE_SAFETY_DIR``
   * - ``handshake-four-state-part``
     - Synthesizes ``u_ahb`` and ``u_control`` with the check's wrapper to generic gates (every
       flop a plain D flop, every synchronous reset and enable as logic, asynchronous sets and
       clears kept) and runs the netlist from every flop unknown in 32 cases of clock pair,
       ``rst_n`` release and first access (``formal/handshake_four_state/run.py``). A case passes
       when no handshake output is unknown after release, no flop but held data is unknown after
       600 ``hclk`` cycles and an access has ended with OKAY. The release 1.1, 1.4 and 1.6 RTL of
       both functions must pass every case, and the release 1.6 fix without the joint reset
       (``build/fix_bare``) must fail one or more.
     - ``HANDSHAKE_FOUR_STATE_DIR``
   * - ``handshake-four-state-part-rtl``
     - Runs the same cases on the RTL in ``HANDSHAKE_FOUR_STATE_RTL``, which must pass every one.
     - ``HANDSHAKE_FOUR_STATE_RTL``, ``HANDSHAKE_FOUR_STATE_DIR``

Release 1.6 handshake fix
=========================

The fix is ``eco/handshake_1_6/rtl.patch`` and the joint reset ``eco/handshake_1_6/four_state.patch``
(with its testbench patch), applied to a copy of the sources after the patches of each function,
like the release 1.1 and 1.4 copies. Their synthesis takes ``SYNTH_ASYNC_FLOPS=1``, which lets the
joint reset's registers map to the kit's flop with an asynchronous set and clear.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``fix-src``, ``fix-metal-src``
     - Copies the sources into ``build/fix/src`` with the release 1.1 patches and the fix, or
       into ``build/fix_metal/src`` with the release 1.4 patches and the fix. A hunk that fails or
       needs fuzz stops the copy.
     - ``FIX_DIR``, ``FIX_METAL_DIR``
   * - ``fix-bare-src``
     - Copies the sources into ``build/fix_bare/src`` with the release 1.1 patches and the fix
       alone, without the joint reset, the bad input of the four-state checks.
     - ``FIX_BARE_DIR``
   * - ``fix-synth``, ``fix-metal-synth``, ``fix-grade-synth``
     - Synthesizes each fixed RTL with the base's script and settings, the last at 833 ps.
     - as above
   * - ``fix-equivalence``, ``fix-metal-equivalence``, ``fix-grade-equivalence``
     - Proves each netlist equal to its fixed RTL.
     - as above
   * - ``fix-bench``, ``fix-metal-bench``
     - Every run of the testbench and both handshake sweeps on each fixed RTL (and the period run
       on the release 1.4 function). Fails if a run is not as expected.
     - as above
   * - ``handshake-mutants-fix``, ``handshake-mutants-fix-metal``
     - The mutants of the fixed handshake (``scripts/handshake_mutants.py --fix``), each judged by
       the runs. The mutants that no run catches are listed in ``signoff/pending`` and fail the
       target.
     - as above
   * - ``fix-eco``, ``fix-eco-1-6``, ``fix-eco-eco-1-6``, ``fix-eco-1200-1-6``, ``fix-eco-eco-1200-1-6``
     - The functional ECO of each revision on the release 1.2 and grade layouts: the cone
       comparison (``scripts/cone_diff.py``), the edit, placement, routing and fill
       (``eco/handshake.tcl``), the handshake registers' timing before and after, and the GDS,
       into ``build/fix_eco/NAME``.
     - ``FIX_ECO_DIR``, ``HANDSHAKE_THREADS``
   * - ``fix-metal-eco``, ``fix-metal-eco-1-6``, ``fix-metal-eco-eco-1-6``,
       ``fix-metal-eco-rect-1-6``
     - The same ECO on the release 1.4 metal-only layouts and the derivative, each after its
       start's digest check, since their spares hold no flop with an asynchronous set and clear.
     - as above
   * - ``picture-fix-metal``
     - A close view of ``cibch_tx_1_6_metal`` with the ECO's added cells and replaced registers.
     - ``FIX_METAL_PICTURE``

Release 1.6 starts with spares
==============================

Each ECO of release 1.6 on a spare-cell revision starts from a rebuilt layout, which must equal the one
whose digest is committed in ``eco/handshake_1_6/digests/``. The checks build nothing, so a
caller builds the start first. Each DEF is a variable whose default is the start's routed DEF
under ``build/`` (``DIGEST_DEF_cibch_tx_1_4`` for ``build/flow_1_4/.../6_final.def``, and so on),
and setting the work folder variables of the releases points all five at another build.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``metal-start-digest-NAME``
     - Checks one start's DEF against its digest (``scripts/layout_digest.py check``) and names
       the cells moved, turned, changed, added or removed, the nets and pins that differ and the
       layers whose wiring differs. NAME is ``cibch_tx_1_4``, ``cibch_tx_eco_1_4``,
       ``cibch_tx_1_4_metal``, ``cibch_tx_eco_1_4_metal`` or ``cibch_tx_rect``.
     - ``DIGEST_DEF_NAME``, ``FLOW_1_4_WORK``, ``ECO_1_4_DIR``, ``METAL_1_4_DIR``,
       ``METAL_ECO_1_4_DIR``, ``FLOW_RECT_WORK``
   * - ``metal-start-digest``
     - All five checks.
     - as above
   * - ``metal-start-digest-probe``
     - Must see the check pass on a copy of a start with its entries reversed and respaced, and
       fail on a copy with one cell moved by one site, naming that cell.
     - ``DIGEST_PROBE_START``, ``DIGEST_PROBE_CELL``, ``DIGEST_PROBE_DIR``
   * - ``metal-start-digest-write``, ``metal-start-digest-write-NAME``
     - Writes the digests and listings anew. Only for a start that is meant to change, from a
       build whose commit is given.
     - ``DIGEST_COMMIT``

Measurements
============

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``hold-report``
     - Measures one revision's hold buffers by endpoint class, its hold need, the flow's hold
       slack against sign-off's, the payload registers' clock arrivals and its power by group
       (``runs/hold_power_1_1.rst``), into ``build/measure/<revision>``. Fails when the layout,
       the stage database or the sign-off results are missing. ``HOLD_REVISION`` is one of
       ``base``, ``eco``, ``handshake`` (default), ``eco_handshake``, ``base_1_2``, ``eco_1_2``,
       ``base_1200`` and ``eco_1200``.
     - ``HOLD_REVISION``, ``HOLD_BUILD``, ``HOLD_CLASS_MARGINS``, ``HOLD_SDC_FILE``
   * - ``hold-report-1-1``, ``hold-margins``
     - The hold report of the four release 1.1 revisions, and the margins by class derived from
       both handshake revisions.
     -
   * - ``hold-report-1-2``, ``hold-report-1200``
     - The hold report of both release 1.2 revisions, or of both grade revisions with the
       grade's constraints, each class against the margin that its flow repairs it to. Fails
       unless the flow settings give five class margins.
     -
   * - ``hold-classes``
     - Counts the hold cells of any stage database (after the tree, after global route, final) by
       endpoint class and cell type, from the netlist alone, and writes a table, a JSON summary
       and a TSV of the cells. Fails on a database that cannot be read.
     - ``HOLD_STAGE_ODB``, ``HOLD_CLASSES_OUT``
   * - ``pl-valid-paths``
     - Reports the setup paths from ``pl_valid`` of a routed layout at SS with the cells of each,
       and fails if a hold buffer lies on any of them into an endpoint that matches
       ``PL_VALID_ENDPOINTS`` (by default ``u_sequencer.*``).
     - ``PL_VALID_LAYOUT``, ``PL_VALID_NAME``, ``PL_VALID_ENDPOINTS``
   * - ``layout-regions``
     - Measures the region densities of a routed layout without its fill, and fails if the west
       arm is denser than the block.
     - ``REGION_LAYOUT``, ``REGION_DIR``
   * - ``path-classes``
     - Counts the setup endpoints below ``CLASS_SLACK_MAX`` by path class at SS, on placement
       estimates, global routes or a SPEF, with the worst path of each split into cell and wire
       delay.
     - ``CLASS_LAYOUT``, ``CLASS_PARASITICS``, ``CLASS_SPEF``, ``CLASS_SLACK_MAX``, ``CLASS_SDC``
   * - ``east-cut``
     - Counts the M4 and M6 tracks at a vertical cut of a routed layout (by default the notch's
       east edge), those that the grid and the macros take, the nets that cross it and the routed
       segments.
     - ``EAST_CUT_DEF``, ``EAST_CUT_X``
   * - ``new-logic-paths``, ``new-logic-paths-revision``
     - The worst paths through the handshake change's added cells of each revision, setup at SS
       in both modes and hold at FF, on the routed layout with the sign-off run's parasitics.
       ``new-logic-paths`` calls ``new-logic-paths-revision`` for each revision.
     - ``NEW_LOGIC_REVISIONS``, ``NEW_LOGIC_SIGNOFF``

Views and pictures
==================

Each view target writes a revision's GDS, abstract LEF, netlist, SPEF, constraints of each mode
and Liberty at SS, TT and FF into ``build/views/<revision>``, loads each view in a new session and
compares it with the routed DEF, and fails on a mismatch.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Revision
   * - ``views``
     - every revision below
   * - ``views-base``, ``views-eco``
     - release 1.0
   * - ``views-handshake``, ``views-eco-handshake``
     - release 1.1
   * - ``views-base-1-2``, ``views-eco-1-2``
     - release 1.2
   * - ``views-base-1200``, ``views-eco-1200``
     - release 1.3, with the grade's constraints
   * - ``views-base-1-4``, ``views-eco-1-4``, ``views-metal-1-4``, ``views-metal-eco-1-4``
     - release 1.4
   * - ``views-rect``
     - release 1.5

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Draws
     - Variables
   * - ``picture``
     - The placed release 1.0 design.
     -
   * - ``picture-1-2``
     - The whole routed release 1.2 base, or another DEF.
     - ``PICTURE_1_2_DEF``, ``PICTURE_1_2_PNG``
   * - ``picture-pin-band``
     - A close view of the payload pin band and the notch corner of a routed layout, with its
       hold cells in cyan and the pin registers in magenta.
     - ``PIN_BAND_DEF``, ``PIN_BAND_PNG``
   * - ``picture-handshake``
     - The handshake change's added cells on the release 1.1 base.
     - ``HANDSHAKE_PICTURE``
   * - ``picture-readme``
     - Draws the routed release 1.4 spare-cell base at 0.15 um a pixel and writes it in 32
       colours (``scripts/png_palette.py``), failing above 300 KB; ``runs/layout_1_4_small.png``
       is its output for run V8's layout.
     - ``PICTURE_README_DEF``, ``PICTURE_README_PNG``
   * - ``picture-metal``
     - The spares that the metal-only fix takes on the spare-cell base.
     - ``METAL_PICTURE``
   * - ``picture-rect``
     - The whole routed derivative.
     - ``PICTURE_RECT_PNG``

Function checks
===============

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Runs and checks
     - Variables
   * - ``verif``
     - ``verif-four-state``, ``verif-latency`` and ``verif-scan``.
     -
   * - ``verif-four-state``
     - The four-state start-up simulation of the RTL or a netlist, once for each clock pair of a
       list and for each line of plusargs of a file of runs. Fails when a control output is
       unknown after reset, and lists each such output with the time it first went unknown.
     - ``FOUR_STATE_NETLIST``, ``FOUR_STATE_BENCH``, ``FOUR_STATE_CLOCKS``, ``RTL_LIST``
   * - ``verif-latency``
     - The workload run of the testbench, and fails when payload to row or the flop-line loop
       margin misses its bound.
     - ``VERIF_PERIOD_NS``, ``VERIF_TB_DIR``, ``RTL_LIST``
   * - ``verif-scan``
     - The scan shift simulation through every chain of the placed netlist or of
       ``SCAN_NETLIST``.
     - ``SCAN_NETLIST``, ``SCAN_CHAINS``
   * - ``signoff-function-handshake``, ``signoff-function-1200``
     - The sign-off command's lock, design, bench, coverage and mutants checks of the
       handshake and the grade configurations, on the patched copy.
     -
   * - ``signoff-function-metal``, ``signoff-function-rect``
     - The lock, design and bench checks of ``signoff/cibch_tx_1_4_metal.toml`` and
       ``signoff/cibch_tx_rect.toml``.
     -
   * - ``signoff-function-fix``, ``signoff-function-fix-metal``
     - The lock, design, bench, coverage and mutants checks of ``signoff/cibch_tx_1_6.toml`` and
       ``signoff/cibch_tx_1_6_metal.toml``, on the release 1.6 RTL of each function.
     -
   * - ``handshake-bench``
     - Every release 1.0 run, the merged handshake sweep with its directed cases and the random
       handshake run on the patched RTL, with the late synchronizer model.
     -
   * - ``handshake-sweep-10``
     - Both sweeps on the release 1.0 RTL, where they must fail.
     -
   * - ``handshake-mutants``
     - The mutants of the handshake change on the release 1.1 RTL, each of which a run must
       catch, apart from the six listed with their reasons in ``scripts/handshake_mutants.py``.
       A run that fails on the RTL itself catches a mutant only in a trial that the RTL passes,
       and it fails the target.
     -
   * - ``handshake-mutants-1-4``
     - The same on the release 1.4 RTL.
     -
   * - ``handshake-rtl-traces``
     - The directed cases that fail on the RTL itself, each alone on the release 1.1 and 1.4
       RTL, with a waveform of the ports and the handshake's flops in ``build/handshake/traces``.
     -
   * - ``signoff-passing-cases``
     - The sign-off's design, bench, coverage and mutant checks of the release 1.1, grade and
       release 1.4 benches with those cases left out, in ``build/passing_cases``.
     -
   * - ``handshake-bench-remaining``
     - The runs of ``tb/runs.txt`` that the release 1.1 sign-off bench leaves out.
     - ``HANDSHAKE_DESIGN``
   * - ``grade-seeds``
     - Sixteen seeds of ``test=fabric_reset`` at 0.833 and 1.001 ns.
     - ``GRADE_SEEDS_PERIODS``
   * - ``bench-clock-probe``
     - Restores the old clock generator on a copy of the testbench, and must see it fail the
       clock edge check.
     -
   * - ``metal-bench``
     - Every release 1.4 testbench run and both sweeps on the patched RTL.
     -
   * - ``metal-bench-1-1``
     - The release 1.4 testbench's new checks on the release 1.1 RTL, where they must fail.
     -
   * - ``metal-bench-remaining``
     - The runs that the release 1.4 sign-off bench leaves out.
     -
   * - ``metal-mutants``
     - The mutants of the changed expressions, each of which a run must catch.
     -

Formal proofs
=============

The proofs of the mutants that the testbench leaves alive take minutes, so none is a landing
check. Each is redone only when the content of its sources or scripts changes, and an undecided
or timed-out proof fails its target.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Builds and checks
     - Variables
   * - ``mutant-proofs``
     - Runs ``handshake-proofs``, ``handshake-proofs-1-4`` and ``survivor-proofs`` (runs Q1 to
       Q3).
     -
   * - ``survivor-proofs``
     - Sequential equivalence of the sign-off's two surviving mutants against the RTL of
       releases 1.0 and 1.1 and the patched RTL of release 1.4, by a miter (L1.1's read enable)
       and by an unknown-load model in two encodings (the payload gate), with a negative check for
       each method (``formal/survivors.py``, runs Q1 and Q3), into ``build/proofs/survivors/``. Fails
       unless every proof ends proved or with a replayed difference and the negative check
       differs.
     - ``SURVIVOR_PROOF_JOBS``, ``SURVIVOR_PROOF_SECONDS``
   * - ``survivor-proof``
     - One of those proofs (``SURVIVOR`` is ``payload_gate``, ``line_read_enable_1``,
       ``row_period_start_1`` or ``payload_gate_read``).
     - ``SURVIVOR``, ``RTL``
   * - ``handshake-proofs``
     - Sequential equivalence of the six handshake mutants that the testbench does not catch,
       against the release 1.1 RTL, with both clocks free, in three synchronizer and reset
       models, with the negative check (``formal/handshake/run_proofs.py``, run Q2), into
       ``build/proofs/handshake/release_1_1``. Fails unless every mutant is proved or shown to
       differ by a replayed trace and the negative check differs.
     - ``HANDSHAKE_PROOF_JOBS``, ``HANDSHAKE_PROOF_TIMEOUT``
   * - ``handshake-proofs-1-4``
     - The same on the patched RTL of release 1.4.
     - as ``handshake-proofs``
