===============
Release history
===============

``cibch_tx`` ships as a set of revisions of one block, each signed off with its own configuration
in ``signoff/``. A release adds revisions and is closed by a release run, ``make signoff
RELEASE=1`` on a clean clone of one commit, which rebuilds every revision from the sources and
runs the sign-off command with the release bars, under which an open item of ``signoff/pending``
fails. The run table in ``runs/README.rst`` lists every run named here, with its commit and
record. Twenty revisions exist, and the integration notes (``doc/integration.rst``) describe
each one for the level above.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 22 22

   * - Revision
     - Release
     - Function
     - Layout
     - Status at run F7
   * - ``cibch_tx``
     - 1.0
     - release 1.0 RTL, frozen at ``3d0b9d1``
     - base on the frozen L outline
     - superseded, SIGNOFF PASS in runs V1 and V2
   * - ``cibch_tx_eco``
     - 1.0
     - release 1.0 RTL
     - framer-growth ECO on the base
     - superseded, SIGNOFF PASS in runs V1 and V2
   * - ``cibch_tx_handshake``
     - 1.1
     - release 1.1 RTL (handshake patch)
     - functional ECO on ``cibch_tx``
     - superseded, SIGNOFF PASS in runs V2 and V3
   * - ``cibch_tx_eco_handshake``
     - 1.1
     - release 1.1 RTL
     - functional ECO on ``cibch_tx_eco``
     - superseded, SIGNOFF PASS in runs V2 and V3
   * - ``cibch_tx_1_2``
     - 1.2
     - release 1.1 RTL
     - new implementation with the release 1.2 flow
     - superseded by ``cibch_tx_1_6``, SIGNOFF PASS in runs V3 to V8, SIGNOFF FAIL in runs V9
       and V10 on the function checks (review row R1.5.2-1)
   * - ``cibch_tx_eco_1_2``
     - 1.2
     - release 1.1 RTL
     - framer-growth ECO on ``cibch_tx_1_2``
     - superseded by ``cibch_tx_eco_1_6``, as ``cibch_tx_1_2``
   * - ``cibch_tx_1200``
     - 1.3
     - release 1.1 RTL at 1.2 GHz
     - the grade's flow at 833 ps
     - superseded by ``cibch_tx_1200_1_6``, SIGNOFF FAIL in run V4 on the function checks,
       SIGNOFF PASS in runs V5 to V8, SIGNOFF FAIL in runs V9 and V10 on the function checks
       (review row R1.5.2-1)
   * - ``cibch_tx_eco_1200``
     - 1.3
     - release 1.1 RTL at 1.2 GHz
     - framer-growth ECO on ``cibch_tx_1200``
     - superseded by ``cibch_tx_eco_1200_1_6``, as ``cibch_tx_1200``
   * - ``cibch_tx_1_4``
     - 1.4
     - release 1.1 RTL
     - release 1.2 flow with 73 spare clusters
     - superseded by ``cibch_tx_1_6_metal``, SIGNOFF PASS in runs V6 to V8, SIGNOFF FAIL in
       runs V9 and V10 on the function checks (review row R1.5.2-1)
   * - ``cibch_tx_eco_1_4``
     - 1.4
     - release 1.1 RTL
     - framer-growth ECO on ``cibch_tx_1_4``
     - superseded by ``cibch_tx_eco_1_6_metal``, as ``cibch_tx_1_4``
   * - ``cibch_tx_1_4_metal``
     - 1.4
     - release 1.4 RTL (both patches)
     - metal-only fix on ``cibch_tx_1_4``
     - superseded by ``cibch_tx_1_6_metal``, not signed off: SIGNOFF FAIL in runs V6 to V8 on
       the frozen M1 item, in runs V9 and V10 on it and on the function checks (review row
       R1.5.2-1)
   * - ``cibch_tx_eco_1_4_metal``
     - 1.4
     - release 1.4 RTL
     - metal-only fix on ``cibch_tx_eco_1_4``
     - superseded by ``cibch_tx_eco_1_6_metal``, as ``cibch_tx_1_4_metal``
   * - ``cibch_tx_rect``
     - 1.5
     - release 1.4 RTL
     - rectangular derivative with its own flow settings
     - superseded by ``cibch_tx_rect_1_6``, SIGNOFF PASS in run V8, SIGNOFF FAIL in runs V9
       and V10 on the function checks (review row R1.5.2-1)
   * - ``cibch_tx_1_6``
     - 1.6.1
     - release 1.1 RTL with the handshake fix and the joint reset
     - functional ECO on ``cibch_tx_1_2``
     - ships, SIGNOFF PASS with the release bars in run F7
   * - ``cibch_tx_eco_1_6``
     - 1.6.1
     - release 1.1 RTL with the fix and the joint reset
     - functional ECO on ``cibch_tx_eco_1_2``
     - ships, SIGNOFF PASS with the release bars in run F7
   * - ``cibch_tx_1200_1_6``
     - 1.6.1
     - release 1.1 RTL with the fix and the joint reset at 1.2 GHz
     - functional ECO on ``cibch_tx_1200``
     - ships, SIGNOFF PASS with the release bars in run F7
   * - ``cibch_tx_eco_1200_1_6``
     - 1.6.1
     - release 1.1 RTL with the fix and the joint reset at 1.2 GHz
     - functional ECO on ``cibch_tx_eco_1200``
     - ships, SIGNOFF PASS with the release bars in run F7
   * - ``cibch_tx_1_6_metal``
     - 1.6.1
     - release 1.4 RTL with the fix and the joint reset
     - functional ECO on ``cibch_tx_1_4_metal``
     - ships, SIGNOFF PASS with the release bars in run F7
   * - ``cibch_tx_eco_1_6_metal``
     - 1.6.1
     - release 1.4 RTL with the fix and the joint reset
     - functional ECO on ``cibch_tx_eco_1_4_metal``
     - ships, SIGNOFF PASS with the release bars in run F7
   * - ``cibch_tx_rect_1_6``
     - 1.6.1
     - release 1.4 RTL with the fix and the joint reset
     - functional ECO on ``cibch_tx_rect``
     - ships, SIGNOFF PASS with the release bars in run F7

Releases 1.0 and 1.1 are superseded. ``make signoff`` still builds the release 1.0 layouts,
because the floorplan checks compare later layouts with them, but signs them off only with
``SIGNOFF_1_0=1``, and release 1.1 only with ``SIGNOFF_1_1=1``. Release 1.6 supersedes the
revisions of releases 1.2 to 1.5, which are still built as the starts of its ECOs with their
layout checks, and signed off only with ``SIGNOFF_1_5=1``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 24 44

   * - Release
     - Release run
     - Commit
     - Record
     - Revisions added (sign-off configurations)
   * - 1.0
     - V1
     - ``079baa8``
     - ``runs/release_1_0.rst``
     - ``signoff/cibch_tx.toml``, ``signoff/cibch_tx_eco.toml``
   * - 1.1
     - V2
     - ``6a0c71c``
     - ``runs/release_1_1.rst``
     - ``signoff/cibch_tx_handshake.toml``, ``signoff/cibch_tx_eco_handshake.toml``
   * - 1.2
     - V3
     - ``7d82c6b``
     - ``runs/release_1_2.rst``
     - ``signoff/cibch_tx_1_2.toml``, ``signoff/cibch_tx_eco_1_2.toml``
   * - 1.3
     - V4
     - ``08e998b``
     - ``runs/release_1_3.rst``
     - ``signoff/cibch_tx_1200.toml``, ``signoff/cibch_tx_eco_1200.toml`` on the limits
       ``signoff/cibch_tx_1200.limits.toml``
   * - 1.3.1
     - V5
     - ``9c56d52``
     - ``runs/release_1_3_1.rst``
     - none
   * - 1.4
     - V6 and V7
     - ``c6f2d4a`` and ``d46afa1``
     - ``runs/release_1_4.rst``
     - ``signoff/cibch_tx_1_4.toml``, ``signoff/cibch_tx_eco_1_4.toml``,
       ``signoff/cibch_tx_1_4_metal.toml``, ``signoff/cibch_tx_eco_1_4_metal.toml``
   * - 1.5
     - V8
     - ``80df145``
     - ``runs/release_1_5.rst``
     - ``signoff/cibch_tx_rect.toml`` on the limits ``signoff/cibch_tx_rect.limits.toml``
   * - 1.5.2
     - V9
     - ``4ba742b``
     - ``runs/release_1_5_2.rst``
     - none
   * - 1.6
     - V10
     - ``df9dd2f``
     - ``runs/release_1_6.rst``
     - ``signoff/cibch_tx_1_6.toml``, ``signoff/cibch_tx_eco_1_6.toml``,
       ``signoff/cibch_tx_1200_1_6.toml``, ``signoff/cibch_tx_eco_1200_1_6.toml``,
       ``signoff/cibch_tx_1_6_metal.toml``, ``signoff/cibch_tx_eco_1_6_metal.toml``,
       ``signoff/cibch_tx_rect_1_6.toml``
   * - 1.6.1
     - none (F7)
     - ``2063dce``
     - ``runs/fix_eco_joint_reset.rst``
     - none; the seven release 1.6 configurations sign off the layouts with the joint reset

Each release below lists its weaknesses and open items as they stood at its release run. The
column "Holds for" names the shipping revisions for which the records show that the item still
holds: 1.2 (``cibch_tx_1_2`` and ``cibch_tx_eco_1_2``), 1.3 (``cibch_tx_1200`` and
``cibch_tx_eco_1200``), 1.4 spare-cell (``cibch_tx_1_4`` and ``cibch_tx_eco_1_4``), 1.4
metal-only (``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal``), 1.5 (``cibch_tx_rect``)
and 1.6 (the seven revisions of that release).
"None" means that no shipping revision carries it, and "not recorded" that no later record
measured it again.

Release 1.0
===========

Release 1.0 is the base on the frozen L outline and the framer-growth ECO on its routed
database, from the full-size RTL at three parity stages, frozen as of commit ``3d0b9d1``. Run V1
is ``make signoff RELEASE=1`` on a clean clone of commit ``079baa8``, which holds the record of
run F4. It rebuilt synthesis, the base to GDS, the framer-growth ECO and the views of both
revisions, and gave SIGNOFF PASS with the release bars for both configurations with
``signoff/pending`` empty. All 17 steps passed in 36 minutes 50 s, and every figure equals run
F4's (``runs/signoff_both.rst``).

Delivered in this release:

* the specification (``doc/spec.rst``), the interface (``doc/interface.rst``), the review table
  (``doc/design_review.rst``) and the integration notes (``doc/integration.rst``), which later
  releases extend to all thirteen revisions;
* the reference model (``model/``) with its own test;
* the full-size RTL (``rtl/``) at three parity stages;
* the self-checking testbench (``tb/``) with twelve runs, among them a sweep of fabric resets
  across the clock phase at the slowest allowed ``clk``, with 100% of lines and branches, 29 of
  30 mutants and 19 of 20 in control logic;
* the constraints for the func and shift modes (``constraints/``);
* the floorplan on the frozen outline, pins, macro banks, power grid, taps, scan, clock trees,
  routing, fill and GDS (``flow/``);
* the west arm's density fix, a partial blockage over the payload pin band during global
  placement, which places the arm at 31.8% against the block's 33.5% (run W2);
* the framer-growth ECO (``eco/``, ``make eco``, ``signoff/cibch_tx_eco.toml``) with its own goals;
* the hand-off views of both revisions (``make views``: GDS, abstract, Liberty at SS, TT and FF,
  netlist, SPEF, SDC of each mode), each loaded and compared with its routed DEF;
* the project's own checks on every revision where they depend on the outline: scan shift,
  four-state start-up (RTL and every final netlist), latency and loop, SLVT share, floorplan with
  the added M9 straps, and the strip and notch wiring.

Figures
-------

Every figure is from run V1, which equals run F4. The register handshake row is that of the
review (section Release 1.1 below).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (V1)
     - Framer growth (V1)
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
     - setup slack +93.4 ps (func, SS, extracted, 5% OCV)
     - +100.0 ps
   * - Fabric clock
     - 400 MHz, asynchronous
     - setup slack +754.9 ps on ``hclk`` paths, +747.4 ps in the 1 ns bound between the clocks
     - same
   * - Register handshake
     - correct for any clock ratio
     - ``clk`` up to 1.5 ns against ``hclk`` 2.5 ns; R1.1-2 and R1.1-5 at the specified clocks
     - same
   * - Scan shift
     - 100 MHz, 12 chains
     - setup slack +747.4 ps; 12 chains (68 fabric flops, 561 or 562 core flops each) shifted through the final netlist
     - same
   * - Hold
     - 8 ps uncertainty
     - +8.4 ps worst, both modes, FF
     - +8.4 ps
   * - Throughput
     - 706 payload bits per cycle
     - 706 (workload run)
     - 706
   * - Payload to row
     - at most 7 cycles
     - 4 cycles
     - 4 cycles
   * - SLVT share
     - at most 32% of cells
     - 1.76% of the final netlist
     - 1.76%
   * - Size
     - about 48,000 cells; planned size 21,000 in the specification
     - 20,919 at synthesis, 28,922 placed without taps and fill
     - same cells
   * - Outline
     - L, 1.3:1, notch 40% W x 35% H; box at most 22,481 um2
     - 170.964 x 131.490 um, notch 68.364 x 45.900 um, box 22,480 um2
     - notch 68.364 x 59.130 um, same box
   * - Utilization
     - 44% at RTL freeze; about 47% after the ECO
     - 43.3% of the L
     - 47.6% of the new L (48.2% with taps)
   * - ECO changes
     - at most 15% of cells moved or resized, macros unmoved
     -
     - 0 cells added, moved or resized; 783 nets rerouted
   * - Static IR drop
     - 3% per rail
     - 2.13% VDD, 1.92% VSS
     - same
   * - DRC, LVS, routing
     - clean
     - 0 router and DRC violations, LVS clean
     - same
   * - Power
     -
     - 161.8 mW at TT on the workload, 133.3 mW of it in the register files (estimate)
     - 161.8 mW

Departures from the plan
------------------------

The requirements estimated about 48,000 cells, and the specification planned 21,000. Synthesis
gave 20,919 cells. The changes made while the RTL and the first layout were built are listed in
``doc/design_review.rst`` after the table, among them three parity stages, with payload to row in
4 cycles, flop lines written straight from the combined row, and a power grid without M8 straps.

Weaknesses and open items
-------------------------

Nothing stood in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The register handshake holds only for ``clk`` periods up to 1.5 ns against ``hclk`` at
       2.5 ns (review finding R14). ``test=fabric_reset_sweep`` passes at 1.5 ns and fails at
       4 ns. The simulator has no metastability, so the band from 1.875 to 3.75 ns rests on the
       derivation alone. The release 1.1 review then found that both revisions carry R1.1-2 at
       the specified clocks (a one-edge core reset just after the address phase of an ERRINJ
       write, with the core's return synchronizer resolving a cycle before its request
       synchronizer, lets the core carry out the write after the fabric has ended it with ERROR),
       R1.1-5 at the specified clocks (a core reset right after the core took a write clears the
       acknowledge, and the fabric ends the carried-out write with ERROR) and R1.1-1 with ``clk``
       slower than ``hclk``. Release 1.1 fixes all four. On the 1.0 RTL the core sweep stops on
       R1.1-5 first, so R1.1-1 and R1.1-2 were not shown there on their own.
     - none
   * - The register files have typical-only timing and power views, so their paths, their power,
       the drop's currents and the timing models' arcs through them are estimates.
     - every shipping revision
   * - The final database holds 3,730 hold buffers, most on the payload and scan inputs. Two of
       them (58 to 71 ps) sit on the worst setup path from ``pl_valid``.
     - none (release 1.2 holds 924)
   * - The density fix holds at placement, but after the clock tree and the hold repair the west
       arm is again 0.9 points above the block (37.4% against 36.5% at global route, run F4),
       because hold and clock buffers refill the pin band. The fix also moved global-route
       overflow from 2 gcells in the pin band to 32 at the arm's east end and the notch corner,
       which the detailed route clears.
     - none (release 1.2 keeps the arm 0.5 points below the block)
   * - The block's drop leaves 6.1 mV of VDD's and 7.6 mV of VSS's 21 mV to the level above
       (run F4).
     - none as stated (each later release gives its own drop, and the grade leaves 0.6 mV)
   * - The ECO's router rerouted 783 nets, clock leaf nets among them, which moved one pin
       register's clock 3.3 ps later. In the ECO some payload nets reach their pins from below,
       so the open M5 columns of the abstract hold the block's own wires.
     - not recorded (the later framer growths reroute 729, 770 and 737 nets with the same
       script)
   * - The timing models leave out exceptions with ``-to`` or ``-through`` (the bounds between
       the clocks), and no top level was built with the views. The framer's access to the
       payload pins through the M5 columns is untried, the SPEF is the router's extraction
       (51.33 pF of net capacitance on the base against 47.75 pF from OpenROAD's), the netlist
       was not proved equal to the routed DEF and sign-off was not run on the views
       (``runs/handoff_views.rst``).
     - every shipping revision, whose views the same scripts write
   * - The sign-off's proof against the RTL leaves 433 of 21,717 compare points to 20,000 random
       cycles. Mutant survivors 5 and 99 only add loads or reads that no output uses, which
       release 1.5.1 proved (runs Q1 and Q3).
     - the compare points: not recorded (release 1.1 below); the survivors: settled

Release 1.1
===========

Release 1.1 changes the core-bound register handshake, so that it holds for ``clk`` from 1 to
10 ns against ``hclk`` from 2.5 to 10 ns, either one the faster. Each domain's reset flag becomes
a four-phase handshake with the other domain, and the acknowledge is kept through a core reset
(review rows R1.1-1 to R1.1-5). The change is a functional ECO on the routed database of each 1.0
layout, and adds ``cibch_tx_handshake`` and ``cibch_tx_eco_handshake``. Run H1 (commit
``bdb6629``) recorded their sign-off figures. Run V2 is ``make signoff RELEASE=1`` on a clean
clone of commit ``6a0c71c``. It gave SIGNOFF PASS with the release bars for all four
configurations with nothing open, and all 34 steps passed in 78 minutes 50 s. The commits after
it add the report of paths through the new logic, a CI step's target name and documents, and
change no input of ``make signoff``.

Delivered in this release:

* the RTL and testbench change as patches in ``eco/handshake/``, which ``make handshake-src``
  applies to a copy;
* two sweeps of fabric and core resets across every phase of an ERRINJ write and a ROWCOUNT read
  at eight clock pairs with the late synchronizer model (``tests/cases/clock_pairs.txt``), which
  fail on the 1.0 RTL;
* every 1.0 run passing on the patched RTL (``make handshake-bench``);
* 100% of lines and branches, 29 of 30 mutants and 19 of 20 in control logic, and 28 of 34
  mutants of the new logic caught (``make handshake-mutants``);
* the functional ECO on both routed 1.0 databases (``eco/handshake.rst``, ``make handshake-eco``)
  with its own sign-off configurations, goals and frozen tables;
* views of both new revisions, and the four-state check at the shortest power-up reset at eight
  clock pairs;
* the handshake, the access lengths for ``clk`` from 1 to 10 ns against ``hclk`` from 2.5 to
  10 ns and the power-up reset in the specification and the integration notes.

Figures
-------

Every figure is from run V2, and equals run H1's. The 1.0 columns of that run equal the table of
release 1.0. ``runs/release_1_1.rst`` gives the handshake ECO's figures and the worst paths
through its new logic, and ``runs/handshake_eco_cells.png`` shows its added cells beside the
AHB-Lite slave and the core control.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.1 base (V2)
     - 1.1 framer growth (V2)
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
     - setup slack +93.5 ps (func, SS, extracted, 5% OCV)
     - +100.0 ps
   * - Fabric clock
     - 400 MHz, asynchronous
     - +745.2 ps on ``hclk`` paths, +725.8 ps in the bound between the clocks
     - same as 1.1 base
   * - Register handshake
     - correct for any clock ratio
     - ``clk`` 1 to 10 ns against ``hclk`` 2.5 to 10 ns, swept at eight pairs with late synchronizers
     - same
   * - Scan shift
     - 100 MHz, 12 chains
     - +725.8 ps; 69 fabric flops, core chains of 561 to 566
     - same
   * - Hold
     - 8 ps uncertainty
     - +8.4 ps
     - +8.4 ps
   * - Throughput
     - 706 payload bits per cycle
     - 706
     - 706
   * - Payload to row
     - at most 7 cycles
     - 4
     - 4
   * - SLVT share
     - at most 32% of cells
     - 1.76%
     - 1.76%
   * - Size
     - about 48,000 cells; planned size 21,000 in the specification
     - 20,889 at synthesis, 28,941 placed
     - same cells
   * - Outline
     - L, 1.3:1, notch 40% W x 35% H; box at most 22,481 um2
     - as 1.0 base
     - as 1.0 framer growth
   * - Utilization
     - 44% at RTL freeze; about 47% after the ECO
     - as 1.0 base
     - as 1.0 framer growth
   * - Handshake ECO
     - at most 2% of the 1.0 placed cells added, moved or resized; no macro moved
     - 52 added, 0 moved or resized (0.18%), 33 removed, 169 nets rerouted, no macro moved
     - same
   * - Static IR drop
     - 3% per rail
     - 2.13% worst rail
     - same
   * - DRC, LVS, routing
     - clean
     - as 1.0
     - as 1.0
   * - Power
     -
     - 161.5 mW
     - 161.5 mW

Departures from the plan
------------------------

The plan estimated about fifteen flops and thirty gates for the handshake change. It adds 8
flops and 41 gates and removes 3 flops.

Weaknesses and open items
-------------------------

Nothing stood in ``signoff/pending``. The release 1.0 items on the register files, the views and
the drop hold for release 1.1 as well, and so do those on the hold buffers (3,733) and the west
arm.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - Six mutants of the new handshake logic are not caught and are believed equivalent, each
       for a reason given in ``scripts/handshake_mutants.py`` (for example the request term of
       the core flag return, which the fabric's own drop of the request makes redundant). That
       rested on reasoning, not on a proof, and the proofs of run Q2 in release 1.5.1 show all
       six different from the RTL.
     - every shipping revision, as six misses of the testbench in ``signoff/pending``
   * - The sweeps check the specified bounds at eight clock pairs (ten in the grade), each with
       one seed of the late synchronizer model, and several pairs reach their bound exactly
       (least margin 0 cycles). In the case of a core reset that finds the acknowledge high the
       testbench cannot see the acknowledge, so it applies the longer bound whenever the last
       OKAY access's acknowledge may still be high.
     - every shipping revision
   * - The release 1.1 sign-off bench holds ten of the twelve release 1.0 runs and the two
       sweeps, because the command allows twelve runs. The other two (``test=fabric_reset_sweep``
       at 1.5 ns and ``test=core_access_reset`` with seed 12) pass on the patched RTL in ``make
       handshake-bench``, which run V2 did not include. ``make signoff`` runs them as an own
       check since release 1.2 (``make handshake-bench-remaining``).
     - 1.2 and 1.4 spare-cell, whose configurations take the same bench, covered by the own
       check
   * - The handshake ECO judges hold on the new nets before routing, on the worse of two
       corners, and takes each new flop's clock leaf from its nearest flop. Sign-off found hold
       +8.4 ps and no skew violation. It moves fillers in a window round the edit and restores
       them.
     - none (later releases are new implementations)
   * - The sign-off's proof against the RTL leaves 434 of 21,732 compare points to 20,000 random
       cycles. Mutant survivors 6 and 101 only add loads or reads that no output uses, which
       release 1.5.1 proved (runs Q1 and Q3).
     - the compare points: not recorded; the survivors: settled
   * - Not run in V2: a top level with the views, real memory views of the register files, and
       a proof that the six mutants of the new logic believed equivalent are so (run Q2 in
       release 1.5.1 found all six different).
     - every shipping revision

Release 1.2
===========

Release 1.2 implements the release 1.1 function again on the frozen base outline, to recover
hold buffers and power (review rows R1.2-1 to R1.2-4). Run M1 measured release 1.1's hold
buffers by endpoint class, their hold need, the flow's hold slack against sign-off's and the
power by group (``runs/hold_power_1_1.rst``), and the specification derives the flow's hold
margin by class from it: 20 ps on payload inputs, 12 on scan and flop to flop, 6 on register file
pins and 4 on AHB-Lite inputs. The release 1.2 flow (``flow/config_1_2.mk``, ``make r12-final``)
repairs setup and hold in separate calls with ``HB3xp67`` and ``HB4xp67`` freed for hold alone,
checks the payload pin registers' clock against the mean arrival, stitches the chains again by
clock leaf after the tree, and keeps hold delay off the paths from ``pl_valid`` into the
sequencer (``runs/flow_1_2.rst``, runs K1 to K3). The framer-growth ECO runs again on the new
base (``make r12-eco``). The release carries 924 hold buffers where release 1.1 carries 3,733,
and less cell area and power.

Run V3 is ``make signoff RELEASE=1`` on a clean clone of commit ``7d82c6b``. It gave SIGNOFF PASS
with the release bars for the four configurations of releases 1.1 and 1.2, with nothing open, and
41 of 41 steps passed in 90 minutes. The release 1.0 configurations, which release 1.1
supersedes, were left out. The commits after ``7d82c6b`` change only documents, run records and
the CI script.

Delivered in this release: both revisions' sign-off configurations with the release 1.2 goals,
every own check of release 1.1's revisions, a count of hold buffers and the west arm's density,
views, and the release record with the pin band before and after (``runs/release_1_2.rst``). The
specification gives the hold margins by endpoint class and the hold repair.

Figures
-------

The figures are those of run V7, whose release 1.2 layouts equal run V3's byte for byte and
whose figures equal V3's. Run V8 gave them again. The release record compares them with
release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.2 base (V7)
     - 1.2 framer growth (V7)
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C; the grade 1.2 GHz
     - setup slack +69.8 ps (func, SS, extracted, 5% OCV)
     - +55.5 ps
   * - Fabric clock
     - 400 MHz, asynchronous
     - +707.5 ps on ``hclk`` paths, +708.8 ps in the bound between the clocks
     - same
   * - Register handshake
     - correct for any clock ratio
     - ``clk`` 1 to 10 ns against ``hclk`` 2.5 to 10 ns, swept at eight pairs with late synchronizers
     - same
   * - Scan shift
     - 100 MHz, 12 chains
     - +708.8 ps; 69 fabric flops, core chains of 561 or 562
     - same
   * - Hold
     - 8 ps uncertainty
     - +2.5 ps worst, both modes, FF
     - +2.7 ps
   * - Throughput
     - 706 payload bits per cycle
     - 706 (workload run)
     - 706
   * - Payload to row
     - at most 7 cycles
     - 4 cycles
     - 4
   * - SLVT share
     - at most 32% of cells
     - 0.77% of the final netlist
     - 0.77%
   * - Size
     - about 48,000 cells; planned size 21,000 in the specification
     - 20,889 at synthesis, 25,851 placed (goal at most 27,100)
     - same cells
   * - Hold buffers
     - at most 1,866
     - 924 (697 of them delay cells)
     - 924
   * - Cell area
     - below 4,651.8 um2 in release 1.2
     - 4,402.9 um2
     - same
   * - Outline
     - L, 1.3:1, notch 40% W x 35% H; box at most 22,481 um2
     - 170.964 x 131.490 um, notch 68.364 x 45.900 um, box 22,480 um2
     - notch 68.364 x 59.130 um, same box
   * - West arm
     - no denser than the block after global route
     - 34.1% against 34.6%
     - same cells
   * - Port registers
     - within the larger of 5% of the period and 30 ps of the mean
     - 10.5 ps (bar 50)
     - 10.3 ps
   * - ``pl_valid`` paths
     - no hold delay into the sequencer
     - none, worst +93.1 ps
     - none, +90.1 ps
   * - Framer ECO
     - at most 15% of cells moved or resized, macros unmoved
     -
     - 0 cells added, moved or resized; 729 nets rerouted
   * - Static IR drop
     - 3% per rail
     - 2.21%
     - 2.21%
   * - DRC, LVS, routing
     - clean
     - 0 router and DRC violations, LVS clean
     - same
   * - Power
     - below 161.5 mW in release 1.2; reported at 1.2 GHz
     - 160.1 mW at TT on the workload, 133.3 mW of it in the register files (estimate)
     - 160.1 mW

Departures from the plan
------------------------

* The review corrected the plan's goals of 1,865 hold buffers and 27,000 placed cells, which did
  not fit together, to 1,866 and 27,100.
* Setup slack is held to the specification's target and reported beside release 1.1's, not held
  to release 1.1's figure (review row R1.2-3).
* The plan put the payload pin registers 13 to 34 ps after the flops' mean clock arrival, but run
  M1 found them within 4 ps of it in release 1.1 and the release 1.2 flow found them at the mean
  after the tree, so the clock gate stayed on its leaf (review row R1.2-4).

Weaknesses and open items
-------------------------

Nothing stood in ``signoff/pending``. The items of releases 1.0 and 1.1 marked for 1.2 above
hold too.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - Release 1.2 signs off with less hold slack than release 1.1: +2.5 ps at a register file
       pin (``ren_in`` of a line 4 file, from the sequencer) against +8.4 ps. On the 1.2 base the
       flow's estimate missed sign-off's hold slack by up to 9.0 ps on register file pins,
       against the 5.7 ps of run M1 from which their 6 ps margin was derived, and by up to
       11.0 ps on scan inputs against a 12 ps margin. The margins rest on one pair of layouts of
       each release.
     - 1.2 (the 1.4 and 1.5 revisions use the same margins, see their own items)
   * - Release 1.2's setup slack (+69.8 ps on the base, +55.5 ps after the framer-growth ECO) is
       lower than release 1.1's (+93.5 and +100.0 ps). It follows the new placement and is no
       goal (review row R1.2-3). The worst path runs from a payload register into a parity
       lane's partial register, and the framer-growth ECO took 14.3 ps from it.
     - 1.2
   * - The flow's step that would move the pin registers' clock gate, and its step that puts
       hold delay on the branches after ``pl_valid``'s fanout splits, found nothing to do in the
       release 1.2 layouts. They were exercised only on a saved database with made-up late
       registers and short ends (run K4), which found a fault in the first version of the pin
       branch step, since corrected.
     - 1.2, not recorded for the later flows
   * - The router's setup repair also mends hold misses below zero that it meets. In release 1.2
       it added 83 of the 924 hold buffers, as ``BUFx2`` and ``BUFx4``, outside the hold call and
       its margins.
     - 1.2 (the grade's figure is in release 1.3)
   * - The hold report's own timing session, which gives the hold need's parts, agrees with
       sign-off within 0.5 ps near the margin on release 1.1 but differs by up to 13 ps on 517
       endpoints with more than 18 ps of slack, and on the 1.2 base by more than 0.5 ps on 1,252
       endpoints from 9.4 ps of slack up, for a reason not found at this release. The
       flow-against-sign-off figures use sign-off's own slack and are not affected. Run G1 found
       the cause (release 1.3 below).
     - the hold reports of 1.2 and 1.3
   * - The framer-growth ECO may repair hold on the payload nets that it reroutes (review row
       R1.2-1), but needed none in release 1.2, so that repair has not changed a layout.
     - 1.2 and 1.3, whose framer growths repaired no hold

Release 1.3
===========

Release 1.3 is the 1.2 GHz speed grade of the release 1.1 function, a base on the frozen outline
and its framer growth (review rows R1.3-1 to R1.3-5). It brings the grade's locked limits
(``signoff/cibch_tx_1200.limits.toml``), its constraints by mode
(``constraints/cibch_tx_1200_func.sdc``, ``constraints/cibch_tx_1200_shift.sdc``), a design
description with the sign-off bench at 0.833 ns (``design_1200.json``) and its sign-off
configurations. Run G1 timed the release 1.2 layouts at 833 ps (146 failing endpoints in four
path classes, worst -97.2 ps) and derived the grade's hold margins from them, 18 ps on payload
inputs, 12 on scan, 11 flop to flop, 9 on register file pins and 3 on AHB-Lite inputs
(``runs/measure_1_2_at_1200.rst``). It also found why the hold report's own timing session
differed from sign-off's. The grade's flow (``flow/config_1200.mk``, ``make r13-final``, ``make
r13-eco``) synthesizes at 833 ps and closes setup at +39.1 ps on both revisions, and the
framer-growth ECO, run on the base as a trial, met 833 ps before the base was taken (runs A to
E, ``runs/flow_1200.rst``).

Run V4 is ``make signoff RELEASE=1`` on a clean clone of commit ``08e998b``. It gave SIGNOFF PASS
for both release 1.2 configurations and every own check of the four revisions, and SIGNOFF FAIL
for both grade configurations on the function checks that the locked testbench fails at
0.833 ns. 61 of 63 steps passed in 45 minutes. The grade was therefore not signed off in this
release. Release 1.1's configurations were left out and run with ``SIGNOFF_1_1=1``.

Delivered in this release: every own check of the release 1.2 revisions passing on both grade
revisions, their views built and compared, ``make path-classes``, which counts failing endpoints
by path class on any stage's database, and ``make east-cut``, which counts the M4 and M6 tracks at
the cut into the east arm against the nets that cross it. The specification gives the grade's
clocking, its budget at 833 ps and its flow, and access lengths for ``clk`` down to 0.833 ns.

Figures
-------

The figures are those of run V7, whose layouts equal those of runs V4 and E. The power and the
drop are those of the workload at the corrected 0.833 ns clock of release 1.3.1. Run V4, whose
workload ran at 0.834 ns, gave 192.49 and 192.50 mW and a VDD drop of 2.90% (20.3 mV)
(``runs/release_1_3_1.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.3 base (V7)
     - 1.3 framer growth (V7)
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C; the grade 1.2 GHz
     - +39.1 ps at 833 ps
     - +39.1 ps
   * - Fabric clock
     - 400 MHz, asynchronous
     - +738.5 ps on ``hclk`` paths, +529.6 ps in the bound between the clocks (833 ps)
     - same
   * - Register handshake
     - correct for any clock ratio
     - range down to 0.833 ns; sign-off bench at 0.833 ns, sweeps at the eight pairs and ``clk`` 0.833 ns against ``hclk`` 2.5 and 10 ns
     - same
   * - Scan shift
     - 100 MHz, 12 chains
     - +529.6 ps; 69 fabric flops, core chains of 561 or 562
     - same
   * - Hold
     - 8 ps uncertainty
     - +2.4 ps
     - +2.4 ps
   * - Throughput
     - 706 payload bits per cycle
     - 706
     - 706
   * - Payload to row
     - at most 7 cycles
     - 4
     - 4
   * - SLVT share
     - at most 32% of cells
     - 3.92%
     - 3.92%
   * - Size
     - about 48,000 cells; planned size 21,000 in the specification
     - 21,357 at synthesis, 27,026 placed
     - same cells
   * - Hold buffers
     - at most 1,866
     - 963 (615 delay cells)
     - 963
   * - Cell area
     - below 4,651.8 um2 in release 1.2
     - 4,507.0 um2
     - same
   * - Outline
     - L, 1.3:1, notch 40% W x 35% H; box at most 22,481 um2
     - as 1.2 base
     - as 1.2 framer growth
   * - West arm
     - no denser than the block after global route
     - 35.0% against 35.4%
     - same cells
   * - Port registers
     - within the larger of 5% of the period and 30 ps of the mean
     - 29.9 ps (bar 41.7)
     - 29.9 ps
   * - ``pl_valid`` paths
     - no hold delay into the sequencer
     - none into the sequencer (one delay cell on the valid chain's branch), worst +46.3 ps
     - none, +51.1 ps
   * - Framer ECO
     - at most 15% of cells moved or resized, macros unmoved
     -
     - 0 cells added, moved or resized; 770 nets rerouted
   * - Static IR drop
     - 3% per rail
     - 2.91% (VDD), with the grade's register file power
     - 2.91%
   * - DRC, LVS, routing
     - clean
     - same
     - same
   * - Power
     - below 161.5 mW in release 1.2; reported at 1.2 GHz
     - 192.6 mW at 1.2 GHz, 159.6 mW of it in the register files (estimate)
     - 192.7 mW

Departures from the plan
------------------------

* The plan's fix for review row R1.3-1, the E1 payload registers at the input end of their
  payload reduction, was tried (runs B1 and B2) and left out. In the grade's netlist the E1-to-E2
  paths carry under 10 ps of wire delay, and the move cost 11.8 ps at the end. The row counter's
  placement and the decode's buffering by bank were not needed, and no RTL change was made.
* The grade's worst setup path runs through the 32-bit count of rows sent in the core control
  (+39.1 ps), a class that the plan does not name.
* The plan's count of M6 tracks at the cut into the east arm, some 2,400, was corrected by
  measurement to 1,338 over the arm's height (run E).
* ``scan_en``'s setup paths are left out of the grade's flow, which had missed them by up to
  128 ps in the repair after the tree, on paths that no mode times at the functional clock.

Weaknesses and open items
-------------------------

Open at release 1.3, in ``signoff/pending`` for both grade configurations:

* bench: ``test=fabric_reset`` seed 5, ``test=first_access`` seed 6 and ``test=ahb`` seed 7 fail
  at 0.833 ns with "pl_ready 0, expected 1 (hold 0)". The locked testbench builds each ``clk``
  half period to its 1 ps time step, so its clock runs at 0.834 ns while it counts edges at
  0.833 ns, and after about 400 ns it expects the old ``pl_ready`` one edge too long. The RTL
  changes ``pl_ready`` at the third edge after a HOLD change, as specified. All twelve runs pass
  at 0.834 ns (run V4, with a target since removed) and at 1.0 ns.
* gatesim: the same three runs on both netlists, for the same cause.
* coverage and mutants: they cannot run while those runs fail. The same RTL and testbench reach
  them at 1.0 ns in ``cibch_tx_1_2``.

Release 1.3.1 closes all four. The other items:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The grade's VDD drop is 2.91% (20.4 mV at the ``clk`` tree's root buffer under the north
       edge, run V5), which leaves 0.6 mV of the 21 mV to the level above (2.90%, 20.3 mV and
       0.7 mV in run V4). The grid was kept, since the drop meets the limit.
     - 1.3
   * - The grade's hold slack is +2.4 ps on an AHB-Lite input (``hwdata[8]``), whose margin of
       3 ps rests on a gap of 3.0 ps between the flow and sign-off in run G1 (2.9 ps on the
       grade's own layouts). The grade's setup call adds 76 hold cells outside the hold call,
       for which the router has no option that leaves them out.
     - 1.3
   * - The grade's sign-off bench holds the two handshake sweeps at their own clock pairs (1.0 to
       10 ns), so the handshake at 0.833 ns against 2.5 ns is checked only by the other runs at
       the grade's clock and by the specification's bounds.
     - none (release 1.3.1 adds ``clk`` 0.833 ns to the grade's sweeps)
   * - The specification's parity loop section gives the three-stage flop-line loop one cycle to
       spare, counted from the entry's write to its read, while the plan and the latency check's
       margin give none. No stage is added either way.
     - none (settled in release 1.3.1)
   * - The ``hrdata`` figures of release 1.2's timing models in the integration notes (800.5 and
       423.8 ps) could not be found again in the rebuilt views, which give 690.3 and 326.1 ps.
     - none (corrected in release 1.3.1)
   * - The hold report's own session differed from sign-off by up to 13 ps on 1,252 endpoints of
       the 1.2 base. Run G1 found the cause, the router's timing of a gate's inputs that carry one
       signal as switching together, and the session now turns it off. 741 endpoints of the 1.2
       base still differ by 0.5 to 0.7 ps on input paths, where the constraints' helper picks
       another reference register, and output ports by up to 19.7 ps. The report leaves output
       ports out.
     - the hold reports of 1.2 and 1.3
   * - Not run in V4: the grade's gate-level simulation, coverage and mutants at 0.833 ns (they
       could not run) or at 0.834 ns, and the east cut of the framer-growth revisions. Release
       1.1's and 1.0's configurations were not run. G1 left the power check out at 833 ps, and of
       the grade's trial runs B1, B2, C and D none was signed off.
     - 1.2 and 1.3 framer growths (east cut not measured)

Release 1.3.1
=============

Release 1.3.1 corrects the testbench's clock and signs off the 1.2 GHz grade (review row
R1.3.1-1, run T1, ``runs/testbench_clock.rst``). The RTL, the grade's flow, its constraints and
its layouts are those of release 1.3, and no revision is added. Run H4 (commit ``9152026``)
signed off both grade configurations with ``--record`` and an empty pending list. Run V5 is
``make signoff RELEASE=1`` on a clean clone of commit ``9c56d52``. It gave SIGNOFF PASS with the
release bars for both release 1.2 and both grade configurations, and all 64 steps passed in
40 minutes 40 s. The test command passed 20 steps in 9 minutes 29 s on a clean clone of commit
``a8d2278``.

Delivered in this release: the release 1.1 testbench (``eco/handshake/bench.patch``) places every
``clk`` edge from the clock's origin and fails a run whose edge lies more than 0.5 ps from its
counted time, and the old generator, restored on a copy by ``tests/old_clock_generator.patch``,
fails that check (``make bench-clock-probe``). Every result at 1.0 ns and at the locked clock
pairs is unchanged: the twelve runs, the sweeps, 29 of 30 and 19 of 20 mutants, 28 of 34 of the
handshake logic, and the sweeps failing on the release 1.0 RTL. At 0.833 ns the grade's twelve
runs, gate-level simulation, coverage (100% of lines and branches) and mutants (29 of 30, 19 of
20) pass, and sixteen seeds of ``test=fabric_reset`` pass at 0.833 and 1.001 ns (``make
grade-seeds``, run T1). The grade's sweeps read ``tests/cases/clock_pairs_1200.txt``, every
locked pair and ``clk`` 0.833 ns against ``hclk`` 2.5 and 10 ns. The loop margin of the flop
lines is stated once, counted from the accept and row edges that the latency check reads (one
cycle at three stages). The integration notes give release 1.2's ``hrdata`` clock to output from
the delay tables (690.3 and 326.1 ps), where the first figures had been read from its output
transition tables, and release 1.1's, read again from its rebuilt views, as 622.0 and 285.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Both grade revisions
     - Run V4 (release 1.3)
     - Run V5 (release 1.3.1)
   * - verdict with the release bars
     - SIGNOFF FAIL, 25 and 26 checks passed
     - SIGNOFF PASS, 29 and 30 checks passed
   * - bench at 0.833 ns
     - 9 of 12 runs pass
     - 12 of 12 runs pass
   * - gate-level simulation
     - 18 of 24 pass
     - 24 of 24 pass
   * - coverage
     - cannot run
     - 177 of 177 lines, 64 of 64 branches
   * - mutants
     - cannot run
     - 29 of 30, 19 of 20 in control logic
   * - ``test=fabric_reset`` seeds at 0.833 and 1.001 ns
     - ten of sixteen fail at 0.833 ns
     - 32 of 32 pass
   * - power at TT on the workload, base and framer growth
     - 192.49 and 192.50 mW
     - 192.65 and 192.65 mW
   * - static drop, VDD
     - 2.90% (20.3 mV)
     - 2.91% (20.4 mV)
   * - ``signoff/pending``
     - eight rows for the grade
     - empty

Every layout figure of V5 equals run V4's. The power and the drop rise slightly because the
workload's activity now comes from a clock at 0.833 ns.

Departures from the plan
------------------------

The plan counted the flop-line loop with no cycle to spare at three stages, and the latency check
printed a margin of 0 until release 1.3.1, because it took the entry's write one edge after the
row register. The RTL writes both at the same edge, so the margin is one cycle.

Weaknesses and open items
-------------------------

Nothing stood in ``signoff/pending``. The release 1.3 items marked for 1.3 hold.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The testbench's clock check bounds ``clk`` alone. The ``hclk`` generator still rounds each
       half period on its own, which is exact at every ``hclk`` period that the runs use (2.5 and
       10 ns). The port trace comparison of the old and new clock (run T1) was made in one
       simulator only.
     - every shipping revision, whose testbenches carry the same generator
   * - Not run in V5: release 1.1's and 1.0's configurations (``SIGNOFF_1_1=1`` and
       ``SIGNOFF_1_0=1`` add them).
     - none

Release 1.4
===========

Release 1.4 adds four revisions at 1.0 GHz (review rows R1.4-1 to R1.4-4). ``cibch_tx_1_4`` is
the release 1.1 function with the release 1.2 flow and 73 clusters of spare cells placed after
global placement, and ``cibch_tx_eco_1_4`` is the framer-growth ECO on it.
``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal`` make two late changes on each of them by
metal alone: an ERRINJ insertion waits for the next row that starts a period, and ``row_data``
changes only with a row that is sent. The fix takes 11 spares and changes 26 nets on V1 to V4 and
M2 to M5, with every cell, place, fill cell and tap, the clock tree, the M1 mask and the layers
V5 to M9 as in its start (runs N1 to N3, ``runs/spare_cells_1_4.rst``,
``runs/metal_fix_1_4.rst``).

Run V7 is ``make signoff RELEASE=1`` on a clean clone of commit ``d46afa1``. It gave SIGNOFF PASS
with the release bars for ``cibch_tx_1_2``, ``cibch_tx_eco_1_2``, ``cibch_tx_1200``,
``cibch_tx_eco_1200``, ``cibch_tx_1_4`` and ``cibch_tx_eco_1_4``, and SIGNOFF FAIL for
``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal`` on one item each that ``signoff/pending``
lists and the release bars do not accept (without the bars both are SIGNOFF OPEN, run N3). 121 of
123 steps passed in 77 minutes, with signoff 1.6d. **The two metal-only revisions are not signed
off.** Run V6, the same command on commit ``c6f2d4a`` of an earlier history of release 1.4 that
was not kept, gave the same verdicts, 121 of 123 steps, in 76 minutes 24 s. Runs N1 to N3, T2
and V6 name commits of that history, whose sources were committed again as ``bb95a5e`` to
``b30e271``. Releases 1.2 and 1.3 are unchanged. The test command passed 24 steps in 17.4 minutes
on a clean clone of ``d46afa1``.

Delivered in this release:

* the specification of the spare grid, cluster contents, ties, chains and count, of the two late
  changes and of the metal-only method (``doc/spec.rst``), the interface of each revision
  (``doc/interface.rst``) and the reference model's release 1.4 function;
* the spare stage after global placement (``flow/spare_cells.tcl``, ``flow/config_1_4.mk``) with
  73 clusters, whose check (``scripts/check_spares.py``) finds every logic cell within 13.74 um
  of a cluster and fails with a cluster taken out (``make spare-probe``);
* the RTL and testbench changes as patches on top of release 1.1's (``eco/metal_fix/``), whose new
  checks fail on the release 1.1 RTL in 14 of 17 runs (run T2, ``runs/testbench_1_4.rst``) and
  pass on the patched RTL at 1.0 ns and at the eight locked pairs, with 100% of lines and
  branches, 29 of 30 and 19 of 20 mutants and 12 of 12 mutants of the changed expressions
  (``make metal-mutants``);
* the metal-only fix (``eco/metal_fix.tcl``, ``eco/metal_route.tcl``, ``make metal-fix-base``,
  ``make metal-fix-eco``) with its wiring comparison, M1 check and equivalence proof;
* sign-off configurations with frozen tables, views of the four revisions and the integration
  notes of each.

Figures
-------

The figures are those of run V7, and run V8 gave them again. ``runs/release_1_4.rst`` adds the
shift setup slack and the worst paths from ``pl_valid`` of each revision.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.4 base (V7)
     - 1.4 framer growth (V7)
     - 1.4 metal-only (V7)
     - 1.4 metal-only framer growth (V7)
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C; the grade 1.2 GHz
     - +55.2 ps
     - +55.2 ps
     - +55.1 ps
     - +55.1 ps
   * - Fabric clock
     - 400 MHz, asynchronous
     - +738.2 ps on ``hclk`` paths, +736.2 ps in the bound between the clocks
     - same
     - +738.2 ps on ``hclk`` paths, +695.9 ps in the bound between the clocks
     - same
   * - Register handshake
     - correct for any clock ratio
     - as 1.2
     - same
     - as 1.2, and the release 1.4 insertion runs at the eight pairs
     - same
   * - Scan shift
     - 100 MHz, 12 chains
     - +736.2 ps; 69 fabric flops, core chains of 568 or 569 with the 73 spare flops
     - same
     - +695.9 ps; chains as the 1.4 base
     - same
   * - Hold
     - 8 ps uncertainty
     - +1.7 ps
     - +1.7 ps
     - +1.7 ps
     - +1.7 ps
   * - Throughput
     - 706 payload bits per cycle
     - 706
     - 706
     - 706
     - 706
   * - Payload to row
     - at most 7 cycles
     - 4
     - 4
     - 4
     - 4
   * - SLVT share
     - at most 32% of cells
     - 0.27%
     - 0.27%
     - 0.27% (same cells)
     - 0.27% (same cells)
   * - Size
     - about 48,000 cells; planned size 21,000 in the specification
     - 20,889 at synthesis, 26,244 placed without the spares (goal at most 27,100), 27,339 with them
     - same cells
     - same cells; the patched RTL synthesizes to 20,924
     - same cells
   * - Hold buffers
     - at most 1,866
     - 1,166, 15 of them on the spares' chain links (1,151 without)
     - 1,166
     - 1,166
     - 1,166
   * - Cell area
     - below 4,651.8 um2 in release 1.2
     - 4,565.1 um2, 119.2 um2 of it spares
     - same
     - same
     - same
   * - Outline
     - L, 1.3:1, notch 40% W x 35% H; box at most 22,481 um2
     - as 1.2 base
     - as 1.2 framer growth
     - as 1.4 base
     - as 1.4 framer growth
   * - West arm
     - no denser than the block after global route
     - 35.4% against 35.8%
     - same cells, 0.39 points below
     - same cells
     - same cells
   * - Port registers
     - within the larger of 5% of the period and 30 ps of the mean
     - 25.2 ps (bar 50)
     - 25.3 ps
     - 25.2 ps
     - 25.3 ps
   * - ``pl_valid`` paths
     - no hold delay into the sequencer
     - none into the sequencer (one delay cell on a branch to another endpoint), worst +89.6 ps
     - same, +87.4 ps
     - same, +88.7 ps
     - same, +87.3 ps
   * - Framer ECO
     - at most 15% of cells moved or resized, macros unmoved
     -
     - 0 cells added, moved or resized; 737 nets rerouted
     -
     - as 1.4 framer growth
   * - Metal-only fix
     - only V1 to V4 and M2 to M5 change; no cell added, removed, moved or resized; rerouted nets only those that the fix connects
     -
     -
     - 0 cells added, removed, moved or resized; 11 spares taken, 938 left; 26 nets rerouted; frozen M1 item open (tool), M1 mask unchanged by the project's check
     - same
   * - Static IR drop
     - 3% per rail
     - 2.21%
     - 2.21%
     - 2.21%
     - 2.21%
   * - DRC, LVS, routing
     - clean
     - same
     - same
     - same
     - same
   * - Power
     - below 161.5 mW in release 1.2; reported at 1.2 GHz
     - 160.5 mW at TT on the workload, 0.09 mW of it spares
     - 160.5 mW
     - 160.5 mW
     - 160.5 mW

Departures from the plan
------------------------

* The plan's 66 clusters, one in the far half of each channel, left cells 21.1 um from the
  nearest cluster. The base holds 73, two in each channel (review row R1.4-2).
* The plan's two AND2 and one NOR2 for the fix became 11 spares, because synthesis merged the row
  counter's zero compare into ``row_period_start``'s logic and no net carries ``period_start``
  alone.
* The review expected the placed cells to stay under 27,100 with the spares (see the items
  below).

Weaknesses and open items
-------------------------

Open at release 1.4, and still open:

* ``cibch_tx_1_4_metal`` and ``cibch_tx_eco_1_4_metal``, frozen check, item layer/M1 (in
  ``signoff/pending``, a 'tool:' row): 24 nets whose vias from M1 to M2 moved or were added, 116
  vias in all, each counted as an M1 change by the check although its M1 enclosure lies inside
  the cell's M1 pin. Every pin of the kit is on M1, so no use of a spare's output can pass it. The
  check cannot tell such a via from new M1 metal, and a probe that moved one via along an
  ``INVx1`` input's stem, which leaves M1 unchanged, failed it too. The project's M1 check
  (``make metal-m1-check``) stands in and finds all 116 vias inside the cells' M1, and every
  other check of both revisions passes. The sign-off command (signoff 1.6d) was run on them again
  in run V7 and still counts these vias. Both revisions are therefore SIGNOFF OPEN, SIGNOFF FAIL
  with the release bars, and not signed off. This holds for 1.4 metal-only.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The spare-cell revisions sign off with +1.7 ps of hold on a line's write enable into a
       register file (release 1.2: +2.5 ps), and the flow's hold margin for register file pins
       is 6 ps. The 73 spare flops on the root of ``clk``'s tree took 74 more clock buffers, and
       hold repair 242 more cells than in release 1.2, 15 of them on the spares' chain links.
     - 1.4 spare-cell, 1.4 metal-only
   * - The review expected the placed cells to stay under 27,100 with the spares. They are 27,339
       with them and 26,244 without, the count that the plan and the specification hold to
       27,100: the spares add 1,095 cells, their flops took 74 more clock buffers, and hold repair
       took 242 more cells than in release 1.2.
     - 1.4 spare-cell, 1.4 metal-only
   * - The fix routes 24 nets again in full, so drawn vias from M1 to M2 move on pins that keep
       their net. The two nets cut back keep stubs: ``stage_valid[3]``'s M5 to M7 branch to the
       row gate ends in its M5 landing, and the driver of one mask load keeps its M2 landing.
     - 1.4 metal-only
   * - The fix's timing figures in ``runs/metal_fix_1_4.rst`` are the flow's own, and the
       sign-off's are in the release record. The mask paths now start at the row counter and keep
       +130.8 ps in the flow's timing, where they had +315 ps.
     - 1.4 metal-only
   * - The metal-only netlists that the fix writes hold the fill and tap cells, so their SLVT
       share reads 0.17% of 323,211 cells, where the same logic cells give 0.27% in the base's
       netlist.
     - 1.4 metal-only
   * - The spare check takes the expected count of 73 clusters as a constant of the floorplan.
     - 1.4 spare-cell, 1.4 metal-only
   * - The release 1.4 sign-off bench inserts errors at 36 positions, where release 1.1's inserts
       all 768, and leaves ``test=period`` out, to stay within twelve runs and 40 s. Both run in
       ``make metal-bench-remaining``. The bench's edge trials at a period-start row need
       ``+late_percent=0``, and the margins of its ERR_PENDING reads (1 from three ``hclk`` cycles
       after the OKAY, 0 from six after the row) are the testbench's choice within the interface's
       rule. The edge trials assume plain two-flop synchronizers, which the netlists have, and
       only the sign-off's twelve runs ran in its own simulator (``runs/testbench_1_4.rst``).
     - 1.4 metal-only, 1.5, whose configurations take this bench
   * - The router's DRC in the fix's routing session, the sign-off's deck and LVS judge the
       spliced wiring. The kit's LEFs carry no antenna rules, so no antenna check applies to the
       rerouted nets.
     - 1.4 metal-only

Release 1.5
===========

Release 1.5 adds ``cibch_tx_rect``, a rectangular derivative of the release 1.4 function (that of
the metal-only revisions) for a second chip, which places the framer against the block's west
edge and has no room for a notch (review rows R1.5-1 to R1.5-4). It is a new implementation at
1.0 GHz on 139.158 x 126.360 um (17,584 um2 against the locked bound of 17,800 um2), laid out
from the patched RTL's own synthesis with the release 1.2 flow and release 1.4's spare cells. The
outline was sized by region density from its own routed trial (``doc/spec.rst``, section
Rectangular derivative, and trials P1 to P13 in ``runs/layout_rect.rst``). Run R1 (commit
``b8b9e6d``) signed it off with ``--record``.

Run V8 is ``make signoff RELEASE=1`` on a clean clone of commit ``80df145``. It gave SIGNOFF PASS
with the release bars for ``cibch_tx_rect``, with every figure as its sign-off run R1 recorded,
and rebuilt every earlier revision with the verdicts and recorded figures of run V7, both
metal-only revisions still SIGNOFF FAIL on the frozen M1 item. 141 of 143 steps passed in 86
minutes. The landing checks passed 34 steps in 4 minutes 20 s on a clean clone of ``52730fb``.
The commits of release 1.5 after ``80df145`` change documents and run records only.

Delivered in this release: the derivative's specification and pin sides (``doc/spec.rst``,
``doc/interface.rst``), the outline, banks, pins, regions and straps derived from its routed
trial (``flow/floorplan_rect.py``, ``flow/floorplan_rect.tcl``, ``flow/config_rect.mk``, ``make
rect-final``), its sign-off configuration on the locked rectangle limits, the project's checks
(floorplan with the derivative's pin sides, spares and their probe, regions at placement, global
route and on the routed layout, utilization, scan shift, four-state start-up, ``pl_valid`` paths,
hold buffers), hand-off views (``make views-rect``), integration notes, and ``make ci`` with its
placement, early sign-off, floorplan, spare and equivalence checks and function checks, the
releases' layout checks side by side.

Figures
-------

The derivative's figures are those of run V8, which equal R1's, and the comparison column is run
V7's, which V8 reproduced. ``runs/layout_rect.png`` shows the routed derivative.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - ``cibch_tx_rect`` (runs R1 and V8)
     - 1.4 spare-cell base (run V7)
   * - Core clock
     - 1.0 GHz at SS
     - setup slack +66.9 ps (func, SS, extracted, 5% OCV); worst path ``u_sequencer.read_row[1]`` to ``g_lane[1].u_parity.old_partial[16]``
     - +55.2 ps
   * - Hold
     - 8 ps uncertainty, FF, both modes
     - +1.6 ps (a line's write enable into a register file)
     - +1.7 ps
   * - Die area
     - at most 17,800 um2
     - 17,584 um2, 139.158 x 126.360 um
     - L, box 22,480 um2
   * - Placed cells
     - at most 27,100 without the spares
     - 26,695 (27,790 with the 73 clusters)
     - 26,244 (27,339)
   * - Hold buffers
     - at most 1,866
     - 851, 14 of them on the spares' chain links (837 without)
     - 1,166 (1,151)
   * - Cell area
     - at most 4,651.7 um2
     - 4,614.1 um2
     - 4,565.1 um2
   * - Power
     - at most 161.49 mW at TT on the workload
     - 161.31 mW
     - 160.48 mW
   * - Port registers
     - within the larger of 5% of the period and 30 ps of the mean
     - 18.5 ps (bar 50)
     - 25.2 ps
   * - Static IR drop
     - 3% per rail
     - 2.15%
     - 2.21%
   * - DRC, LVS, routing
     - clean
     - 0 DRC and router violations, LVS clean
     - same
   * - Utilization
     - reported on the routed layout
     - 50.33% (4,731.0 um2 of cells, spares and taps, 4,119.8 um2 of macros)
     - 45.47% of the L
   * - Regions after global route
     - none denser than the block (38.76%)
     - west column 20.86%, row band 38.54%; band 39.27% and channels 52.0 to 61.6% open
     - west arm 35.4% against 35.8%
   * - Spares
     - every logic cell within 15 um of a cluster, ties, chains, count; fails with a channel cluster out
     - 73 clusters, 13.72 um; 28.94 um without cluster 3
     - 73 clusters, 13.74 um
   * - Floorplan
     - the derivative's pin sides, keep-outs, macro orientation, chains, routing layers
     - passes on the placed and routed DEF
     - passes
   * - Scan shift, start-up
     - twelve chains; four-state
     - 6,320 flops in 12 chains; no unknown output
     - same
   * - Latency
     - payload to row at most 7 cycles
     - 4 cycles, loop margin 1 cycle (patched RTL)
     - 4
   * - SLVT share
     - at most 32%
     - 4.10%
     - 0.27%
   * - ``pl_valid`` paths
     - no hold delay into the sequencer
     - none, worst +88.0 ps
     - none, +89.6 ps
   * - Function
     - release 1.4 testbench, gate-level simulation, coverage, mutants, equivalence
     - pass; equivalence of the placed netlist to the patched RTL
     - as 1.4 metal-only

Departures from the plan
------------------------

* The derivative departs from the plan in three places, each measured: the E1 payload registers
  stand at their lanes rather than in the west column, the channels hold part of each line's
  reduction and write register beside their read registers, and the AHB-Lite, clock and reset
  pins stand on the north edge west of the north bank, since the row band leaves about 5 um east
  of it. The outline was sized in run P9, when the channels held only their read registers, and
  was kept.
* The plan's 6.6 um row band and 5,440 um2 of register files with halos were derived again as
  6.912 um and 5,318 um2, and its 48.8% utilization came out 50.33% on the routed layout, since
  the sizing counts taps and the routed trial's cells.

Weaknesses and open items
-------------------------

Open at release 1.5, in ``signoff/pending``, besides the frozen M1 item of release 1.4:

* ``cibch_tx_rect``, the project's region check after global route (``make rect-regions``, two
  rows): the band between the banks is 39.27% against the block's 38.76%, and the eight channels
  52.0 to 61.6%. Held to their read registers as placement regions the channels stood at 18 to
  31%, but the band then rose to 43.5% and the placed cells and power missed their goals. Partial
  blockages on the channels moved nothing, and the band met the block only in layouts where the
  channels or the goals did not (runs P4 to P13). This holds for 1.5.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - ``cibch_tx_rect`` passes its power goal by 0.18 mW (161.31 against 161.49 mW) and its cell
       count by 405 cells, and its hold slack is +1.6 ps on a line's write enable into a register
       file with the flow's 6 ps margin for register file pins. The L's layouts of the same
       function draw 160.5 mW.
     - 1.5
   * - The derivative's final global route leaves 24 gcell edges over their adjusted capacity, all
       within their tracks, most on M6 at the north-west corner beside the AHB-Lite pins. The
       detailed route ends clean.
     - 1.5
   * - The derivative's spare stage needs the rectangle's own rules (edge rows, two clusters a
       quarter of each channel's depth from its ends, and six clusters for the rows beside the
       shorter 64x64 files), so its 73 clusters are not the L's grid, and the counts match by
       chance. The spare probe's cluster number (3) and the expected count are constants of this
       floorplan.
     - 1.5
   * - The region figures of the trials P1 to P13 are the flow's own reports. Only P10, P12, P13
       and R1 had their power read by sign-off, and only P10 and R1 went through a whole sign-off
       run. The trials were read by the flow's worst paths at each stage, not by path class, and
       the pictures were looked at for P1, P2 and R1 only.
     - 1.5

Release 1.5.1
=============

Release 1.5.1 changes no layout. It gives the README its hand-off size, moves the release
history into this document and the list of make targets into ``doc/make_targets.rst``, settles
the mutants that the testbench leaves alive by formal proof, and removes the trial knobs of the
derivative's floorplan script. Every layout figure stays that of run V8 (commit ``80df145``).
The commits after it and what they change:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``2cab800``
     - ``make picture-readme`` and the README's small picture of the 1.4 base
       (``runs/layout_1_4_small.png``, 180,744 bytes, from run V8's layout)
   * - ``e9b00b8``
     - the derivative's channel widening and strap spacing passed to the shared floorplan rules
       as arguments, and the knobs of trials P5 and P6 removed; the derivative's placed and
       routed DEFs and the 1.4 base's placed DEF built again equal to V8's byte for byte (run
       P14, ``runs/release_1_5_1.rst``)
   * - ``94bf8a0``
     - proofs of the six handshake mutants (run Q2, ``runs/handshake_proofs.rst``), six rows of
       ``signoff/pending``
   * - ``37988c6``, ``40bd5c1``
     - proofs of the sign-off's two surviving mutants by a miter (run Q1,
       ``runs/survivor_proofs.rst``), and ``make mutant-proofs``
   * - ``68e6b61``
     - the payload gate's survivor proved by an unknown-load model (run Q3)
   * - the landing commit
     - this document, ``doc/make_targets.rst``, the README, the review rows and the run records

Mutant proofs
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Mutant
     - RTL
     - Result
   * - sign-off survivor: L1.1's read enable held at 1 (99, 101, 100)
     - 1.0, 1.1, 1.4
     - proved equivalent, 174 to 205 s each (run Q1)
   * - sign-off survivor: the payload gate's reset term inverted (5, 6, 6)
     - 1.0, 1.1, 1.4
     - undecided on the miter after 1,500 s each (run Q1); proved equivalent by the unknown-load
       model in both of its encodings, 11 to 27 s each (run Q3)
   * - handshake: fabric flag fall, acknowledge term stuck
     - 1.1, 1.4
     - differs with a late synchronizer, 25 ``clk`` and 21 ``hclk`` edges (``hresp``); equivalent
       with two-flop synchronizers (run Q2)
   * - handshake: fabric flag return, acknowledge term stuck
     - 1.1, 1.4
     - differs in every model, 24 and 20 edges (``insert_pending``)
   * - handshake: fabric flag return, request term stuck
     - 1.1, 1.4
     - differs in every model, also after a long power-up reset (49 and 49 edges,
       ``insert_pending``)
   * - handshake: core flag return, request term stuck
     - 1.1, 1.4
     - differs in every model, with two-flop synchronizers in 19 and 20 edges
       (``insert_pending``, the case of review row R1.1-2)
   * - handshake: core flag fall, request term stuck
     - 1.1, 1.4
     - differs in every model, also after a long power-up reset (46 and 40 edges,
       ``hreadyout``, ``hresp``)
   * - handshake: core flag fall, recorded term stuck
     - 1.1, 1.4
     - differs after the shortest power-up reset, 12 and 7 edges (``hrdata``); equivalent after a
       longer one

The six handshake mutants are misses of the testbench and stand in ``signoff/pending`` under
``handshake_mutant:``, with the trace of each in ``runs/handshake_proofs/``. The locked
testbench was not changed. The negative checks, mutants that the testbench kills, differ in
every model (runs Q1 to Q3). All proofs together take far more than a minute, so they are not
among the landing checks.

Other checks
------------

Run N4 ran the frozen check of ``cibch_tx_1_4_metal`` again with signoff 1.6d on run V8's
layout, and it still counts the 24 nets' vias from M1 to M2 as M1 changes, so the 'tool:' row
stays. The landing checks passed 34 steps in 5 minutes 44 s on a clean clone of ``b52d719``, the
last commit that changes anything they run, and ``make mutant-proofs`` there from an empty build
folder settled every proof as recorded in 11 minutes 50 s (``runs/release_1_5_1.rst``).

Weaknesses and open items
-------------------------

Every item of release 1.5 holds. New in this release:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The testbench misses six mutants of the handshake change, each shown different from the
       RTL by a trace of 12 to 49 ``clk`` edges (run Q2). The traces allow any interleaving of
       the two clocks within the specified ratios, and whether each one can be repeated with
       one fixed pair of periods was not checked.
     - every shipping revision
   * - The proof of the payload gate's survivor rests on two encodings of unknown values, Yosys's
       ``xprop``, used as it is, and the project's own gate-level encoding. Neither was checked
       cell by cell, and the negative check shows only that both carry unknown values from the
       payload register to the outputs.
     - every shipping revision
   * - The proofs cover functional mode (``scan_en`` at 0) with both copies powered up equal.
       Run Q1 cuts the fabric side at its ports and Q2 compares the reset synchronizer, core
       control and slave alone, each with the argument of its record. Metastability is modelled
       as at most one late edge.
     - every shipping revision

Release 1.5.2
=============

Release 1.5.2 changes the testbench alone. Run Q2 had shown six mutants of the release 1.1
handshake change different from the RTL, and the testbench let them pass. This release adds
steerable late synchronizers, 34 directed handshake cases and a constrained-random handshake run,
written from the specification and the interface (run T3, ``runs/handshake_tests.rst``), and
completes the interface for two sequences that it had left open (review rows R1.5.2-2 and
R1.5.2-3). The RTL, both RTL patches, the constraints and every layout script are those of release
1.5.1. Its release run is V9 on commit ``4ba742b`` (``runs/release_1_5_2.rst``).

Two of the new directed cases fail on the RTL of every revision from release 1.1 (review row
R1.5.2-1): after a fabric reset and a short core reset that fall close together, an ERRINJ write
that ends with ERROR is carried out, against the specification's section Core-bound handshake.
The RTL stays as released in this release, and the fix will come as a late change of its own.
Until then no revision is signed off.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``169f01b``
     - the interface completed: an ERRINJ write above 767 while CORE_RESET reads 1 is refused
       from its address phase in two cycles, and a request that the core takes at its first
       reset edge ends with OKAY or ERROR and has no effect (R1.5.2-2, R1.5.2-3), with the
       reference model
   * - ``8c53e89``
     - the testbench runs in both bench patches, the 34 cases in ``tests/cases/``
   * - ``59d441f``, ``b60ab5e``, ``10c2306``
     - the simulator's handshake runs, the mutant script on both RTL versions judging a run that
       fails on the RTL itself by the trials that the RTL does not fail, the waveforms of the two
       failing cases
   * - ``da3c5e9``
     - the failure listed in ``signoff/pending`` for every revision from release 1.1, with review
       row R1.5.2-1 and the integration notes' restriction
   * - ``fd25124``, ``7c79c46``, ``4ba742b``
     - run T3's record, the tool notes and the make targets
   * - the landing commit
     - V9's record, the README and this section

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - sign-off with the release bars, all nine configurations (V9)
     - SIGNOFF FAIL on bench, coverage, mutants and gatesim, each on the open rows of R1.5.2-1;
       the metal-only revisions also on the frozen M1 item ('tool:' row, 24 nets as in V8);
       every other check passes, the record among them
   * - layout figures (V9)
     - every figure of V8 again: every record check passed, and the derivative's floorplan,
       placed and routed DEFs have the sums that run P14 found equal to V8's
   * - handshake mutants, release 1.1 and 1.4 RTL (V9, as T3)
     - 28 of 34 caught on both, 6 listed misses, 0 survivors (two on 1.4 before)
   * - sign-off function checks with the two failing cases left out (T3)
     - 12 of 12 runs, 100% of lines and branches, 29 of 30 and 19 of 20 mutants on all three
       benches
   * - landing checks on a clean clone of ``4ba742b``, empty ``HOME``
     - 34 steps passed, 0 failed, in 7 minutes 27 s

Handshake mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Caught by, or why it stays listed
   * - fabric flag return: acknowledge term stuck
     - listed: the write after a fabric reset ends one ``hclk`` cycle earlier, inside its bound
       (interface section Transfers)
   * - fabric flag return: request term stuck
     - listed: an access one cycle shorter, inside its bound (section Transfers)
   * - fabric flag fall: acknowledge term stuck
     - listed: an access one cycle shorter, inside its bound (section Transfers)
   * - core flag return: request term stuck
     - listed: ERROR instead of OKAY right after a core reset, which the free order right after a
       core reset allows (section Core-bound accesses); the case of review row R1.1-2
   * - core flag fall: request term stuck
     - listed: OKAY instead of ERROR right after a core reset, the same freedom
   * - core flag fall: recorded term stuck
     - listed: differs only from a power-up state that no run can set, where a STATUS value of 0
       is allowed before 8 Thclk + 5 Tclk after the core's last reset edge
   * - the other 28 mutants of the change
     - caught on both RTL versions; the two release 1.4 survivors by the cases
       ``take_then_core_reset*``

Weaknesses and open items
-------------------------

Every item of release 1.5.1 holds, but the first, whose six mutants are now settled as above.
New in this release:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The RTL can carry out an ERRINJ write that ended with ERROR (R1.5.2-1). No software
       workaround has been checked.
     - every shipping revision
   * - The six listed mutants were searched for a sequence that breaks a stated guarantee by
       random sequences in scratch models and reset storms at 19 fixed clock pairs, and none was
       found; the searches are not proofs, and the scratch benches were not kept.
     - every shipping revision
   * - Whether fixed clock periods allow the Q2 traces of the two core flag mutants, which break a
       guarantee with irregular edges, is not known.
     - every shipping revision
   * - Coverage and the sign-off's mutant check were measured only with the two failing cases
       left out (T3); in V9 they did not run.
     - every shipping revision

Release 1.6
===========

Release 1.6 fixes the core-bound handshake of review row R1.5.2-1 by late changes on the seven
revisions that a chip can take. A fabric reset that finds the fabric reset flag down and its
synchronized return still up is absorbed: it raises no new flag and lets the core flag return
fall but not rise. Every other fabric reset raises the flag and clears the return as before, and
the return stays low until the flag has fallen. The flag then falls only on a return that the
core raised after seeing it, so no return rises again from a stale copy of an old core flag. The
patch (``eco/handshake_1_6/rtl.patch``) changes ``u_ahb`` alone, with no new register, and has the
same logic on the release 1.1 and 1.4 RTL. The specification and the interface changed first,
and review rows R1.6-5 to R1.6-7 came from a reading of the change against them. Its release
run is V10 on commit ``df9dd2f`` (``runs/release_1_6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Revision
     - Start
     - Change
   * - ``cibch_tx_1_6``, ``cibch_tx_eco_1_6``
     - ``cibch_tx_1_2``, ``cibch_tx_eco_1_2``
     - functional ECO: five gates added, two removed, 14 nets routed again
   * - ``cibch_tx_1200_1_6``, ``cibch_tx_eco_1200_1_6``
     - ``cibch_tx_1200``, ``cibch_tx_eco_1200``
     - functional ECO at 833 ps: five gates added, two removed, 15 nets
   * - ``cibch_tx_1_6_metal``, ``cibch_tx_eco_1_6_metal``
     - ``cibch_tx_1_4_metal``, ``cibch_tx_eco_1_4_metal``
     - metal-only ECO: eight spares, 17 nets on V1 to V4 and M2 to M5
   * - ``cibch_tx_rect_1_6``
     - ``cibch_tx_rect``
     - metal-only ECO: eight spares of one cluster, 16 nets

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``aedf7b6`` to ``1556867``
     - the property check of the handshake (runs F1 and F2), the patch with its bench patch and
       cases (runs F3 and F4), the specification's change and review rows R1.6-1 to R1.6-7, and
       the digests of the metal-only starts (run L1)
   * - ``2ef56eb``, ``8482aca``, ``81532bb``
     - the ECO scripts and targets: the functional ECO by the release 1.1 method, the metal-only
       ECO by the release 1.4 method with the fix's own netlist edit, the digest check of each
       metal-only start first, and the handshake registers' timing before and after
   * - ``7b084dd``, ``5f126b9``, ``fb281b2``, ``df9dd2f``
     - the spare check for a start that carries the release 1.4 fix, the seven configurations and
       their recorded figures, the release run's steps, and the configurations that release 1.6
       supersedes signed off only with ``SIGNOFF_1_5=1``
   * - ``1e0bb17``, ``524d335``, the landing commit
     - run F5's record, the rows that it settles, V10's record, the README and this section

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - sign-off with the release bars, seven release 1.6 configurations (V10)
     - SIGNOFF PASS for ``cibch_tx_1_6``, ``cibch_tx_eco_1_6``, ``cibch_tx_1200_1_6`` and
       ``cibch_tx_eco_1200_1_6``; the three metal-only revisions fail only the frozen check's M1
       item, a 'tool:' row that ``make metal-m1-check`` stands in for
   * - setup, hold and power (V10)
     - +69.8, +55.5, +39.1, +39.1, +55.1, +55.1 and +66.9 ps; +2.5, +2.7, +2.3, +2.3, +1.7,
       +1.7 and +1.6 ps; 160.06, 160.06, 192.65, 192.65, 160.48, 160.48 and 161.31 mW, in the
       order of the table above
   * - the superseded configurations (V10, ``SIGNOFF_1_5=1``)
     - SIGNOFF FAIL for all nine on the function checks of R1.5.2-1, as in V9, the release 1.4
       metal-only ones also on the M1 item; every record check passed, so every layout figure of
       V9 came again
   * - property check of the handshake (V10)
     - proved on the fixed RTL of both functions (56 s and 64 s), and fails the release 1.1 and
       1.4 RTL with a take after an ERROR end
   * - mutants of the fixed RTL (F3, F4, V10)
     - 42 on each function: 35 caught by the testbench, the six listed misses of release 1.5.2,
       and one killed only by the property check; the sign-off's mutant check catches 96.7% and
       95%
   * - four-state start-up of the seven netlists (V10)
     - fails, 8 of 8 simulations each (R1.6-5)
   * - landing checks on a clean clone of ``cac6f4e``, empty ``HOME``
     - 39 steps passed, 0 failed, in 5 minutes 11 s
   * - own checks (V10)
     - 212 of 236 steps passed; the failures are the 12 sign-off runs above and the 12 checks
       listed in ``runs/release_1_6.rst`` (four-state R1.6-5, the mutant scripts, the release 1.4
       RTL's bench run of R1.5.2-1)

Weaknesses and open items
-------------------------

The weaknesses of release 1.5.2 hold for the revisions that release 1.6 supersedes. For the
release 1.6 revisions, the defect of R1.5.2-1 and the OKAY end without its own take (F1) are
closed in the RTL, and these hold:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - A four-state simulation from an unknown start leaves ``hresp``, ``hreadyout`` and
       ``hrdata`` unknown from the first core-bound access after the power-up reset (R1.6-5,
       run F6); none of 205 forms both removes it and passes the property check (runs M1 to M3).
     - every release 1.6 revision
   * - One mutant of the fix is killed only by the property check, and one is caught only with
       the late synchronizer model (R1.6-3).
     - every release 1.6 revision
   * - The property check leaves out scan, the datapath, held data values, other registers,
       ERRINJ positions above 767, clock-gate glitches and metastability beyond one late edge.
     - every release 1.6 revision
   * - The frozen check's M1 item is judged by the project's own M1 check in its place.
     - the three metal-only revisions
   * - The six listed handshake mutants are settled by searches that are not proofs.
     - every revision

Release 1.6.1
=============

Release 1.6.1 mends review row R1.6-5. The joint reset forces the 18 registers of both flag
loops and of the request and acknowledge crossings, asynchronously, to the state that a long
reset of both domains leaves, while the core reset is on and an ``hclk`` edge has seen
``hresetn`` low. The specified power-up reset then defines the handshake, and the block's
control outputs are known in a four-state simulation from an unknown start. The registers are
the kit's DFFASRHQNx1, each with a scan multiplexer, so the plan's rule of synchronous resets has
an exception, reviewed as rows R1.6-8 to R1.6-12. The spares hold no such flop, so each of the
seven revisions takes one functional ECO from its release 1.6 start, which carries the release
1.6 fix as well (run F7, ``runs/fix_eco_joint_reset.rst``). The configurations and their names
are those of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``c087bfc`` to ``4c4c548``, ``9b64326``
     - the joint reset and its testbench model, the synthesis switch for the flop, the property
       check and the four-state checks with the joint reset and their bad input (run M4)
   * - ``6e17ea3``, ``49271f7``, ``93f646a``, ``2063dce``, ``d87bca7``
     - the ECO's replacement of a register, the scan check through the multiplexer, the
       functional ECO of the spare-cell revisions, the supply rules of a DEF start, the drive
       of a wide copied gate, and the floorplan and spare checks through the multiplexer
   * - ``a6570cd``, ``33e5e24``, ``57d7a89``
     - three cases for the joint reset's mutants, the configurations, the specification, the
       review and the run record
   * - the landing commits
     - run F7's record and figures, the integration notes, the README and this section

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - sign-off with the release bars, seven release 1.6 configurations (F7)
     - SIGNOFF PASS for all seven, each after a run with ``--record``
   * - setup, hold and power (F7)
     - +69.8, +55.5, +38.0, +38.0, +55.0, +55.0, +66.9 ps; +2.5, +2.8, +8.9, +8.9, +1.7, +1.7, +1.7 ps;
       160.06, 160.06, 192.65, 192.66, 160.48, 160.48, 161.31 mW, in the order of the revision table
   * - property check of the handshake (M4)
     - proved on the RTL of both functions with the joint reset (100.6 s and 94.3 s), and fails
       the release 1.1 and 1.4 RTL with a take after an ERROR end
   * - four-state check of the handshake modules (M4)
     - 32 of 32 cases on both functions, 0 of 32 on the fix without the joint reset
   * - four-state start-up of the seven netlists (F7)
     - passes 12 of 12 on each, each run with a core-bound OKAY
   * - scan shift and equivalence of the seven netlists (F7)
     - every chain shifts with both resets low; each final netlist is equivalent to its synthesis
   * - mutants of the fixed RTL (M4)
     - 57 on each function: 40 caught by the testbench on the release 1.1 function; the sign-off's
       mutant draw catches 93.3% and 95%
   * - landing checks on a clean clone of ``d87bca7``, empty ``HOME``
     - 44 steps passed, 0 failed, in 8 minutes 42 s

Weaknesses and open items
-------------------------

For the release 1.6 revisions, R1.6-5 is closed and these hold:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Holds for
   * - The joint reset is the AND of two registers of different clocks, and a runt pulse when
       the core reset begins as the registered fabric reset ends may force only some of the 18
       registers (R1.6-8).
     - every release 1.6 revision
   * - The testbench misses 17 of the 57 handshake mutants of the release 1.1 function. The
       six listed ones, one that only the four-state check of the modules kills, five that only
       the property check kills, and five that pass both are listed in the pending row
       ``handshake_mutants_fix`` (R1.6-3).
     - every release 1.6 revision
   * - The property check leaves out scan, the datapath, held data values, other registers,
       ERRINJ positions above 767, clock-gate glitches and metastability beyond one late edge.
     - every release 1.6 revision
   * - No clean-clone release run was made for release 1.6.1; the seven configurations were
       signed off with the release bars on the working build of run F7.
     - every release 1.6 revision
   * - The six listed handshake mutants are settled by searches that are not proofs.
     - every revision
