=========================
Release 1.2 sign-off (V3)
=========================

Release 1.2 is a new implementation of the release 1.1 function on the frozen base outline, with
hold repaired apart from setup (``runs/flow_1_2.rst``), and the framer-growth ECO run again on
the new base. Run V3 is ``make signoff RELEASE=1`` on a clean clone of commit 7d82c6b. It rebuilt
every layout from the sources: release 1.0's base and framer growth as the start of the handshake
ECO, both release 1.1 revisions, and the release 1.2 base and its framer growth. It then built the
views of all six revisions and ran the four sign-off configurations of releases 1.1 and 1.2 with
the release bars, three side by side, and every own check of those four revisions. The release
1.0 configurations were left out as superseded. They run with ``SIGNOFF_1_0=1``. The run took
90 minutes.

Verdicts
--------

::

    SIGNOFF PASS cibch_tx_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cibch_tx_eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    41 passed, 0 failed

Each configuration passed its goals (3, 3, 5 and 6 items) and its record check against runs H1
and H2 (23, 23, 22 and 23 figures within bounds). The 41 steps of ``scripts/signoff.sh`` were the
two builds, 13 own checks of release 1.1 (among them the two bench runs that its sign-off bench
cannot hold, ``test=fabric_reset_sweep`` at 1.5 ns and ``test=core_access_reset`` with seed
12, in ``make handshake-bench-remaining``), 15 own checks of release 1.2, the four sign-off runs,
four path excerpts, the paths from ``pl_valid`` of both 1.2 revisions and the hold report of
both 1.2 revisions. The own checks of each 1.2 revision were the scan shift through every chain
(658 shift cycles at 10 ns), the four-state start-up with the shortest power-up reset at the
eight clock pairs, the SLVT share (0.77%), the floorplan against its targets and against the
release 1.0 layout, the strip and notch wiring, at most 1,866 hold buffers (924 in each) and
the west arm's density (34.13% against 34.59% on both). The latency check runs on the release 1.1
RTL, which both releases share. The release 1.2 base's final DEF equals that of run K3 byte for
byte, and every figure below equals run H2's.

Before and after
----------------

Release 1.1 figures are those of run V2 (and run M1 for the classes and power groups), release
1.2's those of run V3. Slack is at SS in func mode and hold at FF, with extracted parasitics and
5% derates.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - 1.1 base
     - 1.1 framer growth
     - 1.2 base
     - 1.2 framer growth
   * - hold buffers, all
     - 3,733
     - 3,733
     - 924
     - 924
   * - on payload inputs
     - 1,966
     - 1,966
     - 808
     - 808
   * - on scan inputs
     - 1,497
     - 1,497
     - 56
     - 56
   * - flop to flop
     - 206
     - 206
     - 35
     - 35
   * - register file pins
     - 60
     - 60
     - 23
     - 23
   * - AHB-Lite inputs and output port
     - 3 and 1
     - 3 and 1
     - 2 and 0
     - 2 and 0
   * - cell types of the hold buffers
     - 2,489 ``BUFx2``, 1,244 ``BUFx4``
     - same
     - 198 ``BUFx2``, 29 ``BUFx4``, 377 ``HB3xp67``, 320 ``HB4xp67``
     - same
   * - placed cells (goal at most 27,100)
     - 28,941
     - 28,941
     - 25,851
     - 25,851
   * - cell area, um2 (goal below 4,651.8)
     - 4,651.8
     - 4,651.8
     - 4,402.9
     - 4,402.9
   * - power at TT on the workload, mW (goal below 161.5)
     - 161.52
     - 161.53
     - 160.06
     - 160.06
   * - register files, mW
     - 133.26
     -
     - 133.25
     -
   * - clock network, mW
     - 4.04
     -
     - 4.01
     -
   * - registers, mW
     - 12.29
     -
     - 12.21
     -
   * - combinational, mW
     - 10.61
     -
     - 10.38
     -
   * - hold buffers, mW
     - 1.31
     -
     - 0.21
     -
   * - setup slack, ps
     - +93.5
     - +100.0
     - +69.8
     - +55.5
   * - hold slack, ps
     - +8.4
     - +8.4
     - +2.5
     - +2.7
   * - payload inputs' worst hold slack, ps
     - +17.5
     - +12.8
     - +14.0
     - +10.8
   * - shift setup slack, ps
     - +725.8
     - +725.8
     - +708.8
     - +708.8
   * - west arm against the block after global route
     - 37.4% against 36.5%
     - 37.4% against 36.5% (final layout)
     - 34.1% against 34.6%
     - 34.1% against 34.6% (final layout)
   * - wire length, um
     - 321,232
     - 311,992
     - 311,438
     - 302,143
   * - chain wire, um (stitched, Manhattan)
     - 16,294 (placement stitch)
     - same
     - 14,179
     - same
   * - port skew, ps
     - 25.5
     - 25.3
     - 10.5
     - 10.3
   * - static IR drop, worst rail
     - 2.13%
     - 2.13%
     - 2.21%
     - 2.21%

Worst paths (``scripts/path_excerpt.py`` and ``make pl-valid-paths`` of run V3)::

    1.1 base   func SS setup  +93.5 ps  from pl_valid to u_sequencer.g_line[3].g_pair.line_read_enable[1]  2 hold buffers (62 ps)
    1.1 eco    func SS setup +100.0 ps  from pl_valid to u_sequencer.g_line[3].g_pair.line_read_enable[1]  2 hold buffers (58 ps)
    1.2 base   func SS setup  +69.8 ps  from u_input.payload[242] to g_lane[0].u_parity.payload_partial[5]  13 cells, no hold buffer
    1.2 eco    func SS setup  +55.5 ps  from u_input.payload[242] to g_lane[0].u_parity.payload_partial[5]  13 cells, no hold buffer
    1.2 base   pl_valid into u_sequencer +93.1 ps (line_read_enable[0] of line 4), hold buffers in the fanout of pl_valid: 0
    1.2 eco    pl_valid into u_sequencer +90.1 ps (line_read_enable[0] of line 4), hold buffers in the fanout of pl_valid: 0
    1.2 base   func FF hold    +2.5 ps  from u_sequencer.g_line[3].g_pair.line_read_enable[1] to ren_in of a line 4 register file
    1.2 base   func FF hold    +5.2 ps  from hwdata[5] to u_ahb.held_position[5]

The 1.2 revisions' worst setup path runs through the parity lanes' partial registers, which
carry no hold buffer, as review row R1.2-3 foresaw. The framer-growth ECO took 14.3 ps from it
and 3.0 ps from the worst path from ``pl_valid``.

The chain wire is the sum of the Manhattan distances from each scan input to the flop or port
buffer that feeds it, measured on the release 1.2 flow's database after the tree, before and
after the chains were stitched again. Release 1.1's chains are those of the placement stitch, so
its figure is the "before" of that measurement on the same cells, not a measurement of the V2
layout.

Pictures
--------

``runs/layout_1_2.png`` shows the routed 1.2 base. ``runs/pin_band_1_1.png`` and
``runs/pin_band_1_2.png`` show the payload pin band and the notch corner of the 1.1 and 1.2
bases in the same window (x 0 to 98.4 um, y 30.9 to 89.3 um), with the hold cells in cyan and the
payload pin registers in magenta. The window holds 2,765 of release 1.1's 3,733 hold buffers,
one to three ``BUFx2`` or ``BUFx4`` beside each pin register, and 829 of release 1.2's 924, mostly
one delay cell per register.

What was not run
----------------

The release 1.0 configurations and their own checks were not run (superseded). The
framer-growth ECO repaired no hold in release 1.2, because the payload inputs' margin covered
what it took. The flow's step that moves the pin registers' clock gate, and its step that puts
hold delay on the branches of ``pl_valid``, found nothing to do in this layout, so neither has
changed a layout yet.
