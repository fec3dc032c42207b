==========================================================
Release 1.6 ECOs with the joint reset (F7)
==========================================================

Run F7 brings the release 1.6 fix and the joint reset (``eco/handshake_1_6/rtl.patch`` and
``four_state.patch``, record ``four_state_mend.rst``) to every revision that a chip can take, as
one functional ECO on each start's routed database. It is the working build of the sources of
commit ``2063dce``: the starts as the release targets build them, then ``make fix-eco`` and
``make fix-metal-eco``, then two sign-off runs of each configuration, one with ``--record`` and
one with the release bars. The joint
reset needs 18 flops with an asynchronous set and clear. The kit has one such flop,
DFFASRHQNx1, and the spare clusters hold SDFHx1 as their only flop, so the three spare-cell
revisions take the functional ECO of the other four instead of a metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 26 28 10 10 10 16

   * - Revision
     - Start
     - Cells added
     - Cells removed
     - Nets routed
     - Hold buffers (in the added cells)
   * - ``cibch_tx_1_6``
     - ``cibch_tx_1_2``
     - 96
     - 3
     - 154
     - 34
   * - ``cibch_tx_eco_1_6``
     - ``cibch_tx_eco_1_2``
     - 96
     - 3
     - 154
     - 34
   * - ``cibch_tx_1200_1_6``
     - ``cibch_tx_1200``
     - 81
     - 3
     - 144
     - 19
   * - ``cibch_tx_eco_1200_1_6``
     - ``cibch_tx_eco_1200``
     - 81
     - 3
     - 144
     - 19
   * - ``cibch_tx_1_6_metal``
     - ``cibch_tx_1_4_metal``
     - 100
     - 2
     - 161
     - 39
   * - ``cibch_tx_eco_1_6_metal``
     - ``cibch_tx_eco_1_4_metal``
     - 100
     - 2
     - 161
     - 39
   * - ``cibch_tx_rect_1_6``
     - ``cibch_tx_rect``
     - 104
     - 2
     - 178
     - 43

Every revision also replaces the same 18 registers in place. The change lists are
``fix_eco_joint_reset/changes_NAME.txt`` beside this record, copied from the build, where the ECO
wrote them.

Edit
====

``scripts/cone_diff.py`` compares the fixed RTL's synthesis (``SYNTH_ASYNC_FLOPS=1``) with the
start's own. On ``cibch_tx_1_6`` 1,576 register and output cones differ in structure, 1,560 are
proved equal, and 18 differ in function: the set or clear of the 18 registers, and the D inputs
of the fabric flag and the core flag return. The registered fabric reset is new. The edit then:

* replaces each of the 18 registers with a DFFASRHQNx1 of the same name on the same clock leaf,
  output net and place, with an AO22 and an inverter at its data input that take the old flop's
  scan input and scan enable, and a tie cell of its own on the unused set or clear,
* copies seven gates, among them the OR3 that forms the joint reset from the core reset, the
  registered fabric reset and ``scan_en``. It drives 18 pins, so the ECO gives it the strongest
  drive of its kind (OR3x4). With OR3x1 the derivative's slew reached 352 ps, over the 320 ps
  limit,
* adds ``u_ahb.fabric_reset_seen`` on the nearest ``hclk`` leaf and on chain 11,
* removes the gates that only the old cones used, places the new cells beside their fan-in with
  every other cell locked, routes the touched nets in a session of their own and fills again.

The removal check of each set and clear pin failed by 41 to 48 ps on the ``clk`` side, because
the core reset reaches the new pins through the fast OR3x4. The ECO's hold loop repaired each
with three or four BUFx2, which are most of the hold buffers of the table above. No cell of the
start moved. The clock nets gained the new register and kept every leaf.

Scan
====

The chains keep their order, and each replaced register passes its chain through its
multiplexer. ``make verif-scan`` shifts every chain of each layout with both resets held low
(6,248 flops in 12 chains on ``cibch_tx_1_6``) with no error. It now also checks each
multiplexer's select polarity, and it fails a copy of the netlist whose multiplexer takes
``scan_en`` uninverted on B1.

Handshake timing
================

``eco/metal_timing.tcl`` times every data and output pin of the handshake registers on the start
and on the result, setup at SS and hold at FF, with ``scan_en`` free as in the flow. The tables
are ``fix_eco_joint_reset/timing_NAME.tsv``, copied from the build. The data pins of the replaced
registers show setup slacks near 22 ps there, from the scan input through the new multiplexer at
the ``clk`` period. Sign-off holds ``scan_en`` at 0 in ``func`` and times that path in ``shift``
at 10 ns. The output pins keep at least 420 ps of setup (the grade) and every pin at least 18.8 ps
of hold (the derivative).

Four-state start-up
===================

``make verif-four-state`` with the handshake bench and its twelve runs passes on each of the
seven netlists, each run with a core-bound access ending with OKAY and no output unknown. Run F6 failed 12 of 12 on each release 1.6 netlist without the joint reset.

Sign-off
========

Each configuration was run twice on this build: once with ``--record``, which wrote its figures
into ``runs/signoff.csv`` (commit ``7ff4532``), and once with the release bars, whose record check
then compared against them. Both runs of each gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS cibch_tx_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cibch_tx_eco_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cibch_tx_1200_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cibch_tx_eco_1200_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cibch_tx_1_6_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cibch_tx_eco_1_6_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cibch_tx_rect_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 26 11 10 11 12 13 17

   * - Revision
     - Setup
     - Hold
     - Shift
     - Power (TT)
     - Cell area
     - Placed cells (hold buffers)
   * - ``cibch_tx_1_6``
     - +69.8 ps
     - +2.5 ps
     - +708.2 ps
     - 160.06 mW
     - 4,409.6 um2
     - 25,944, 958
   * - ``cibch_tx_eco_1_6``
     - +55.5 ps
     - +2.8 ps
     - +708.5 ps
     - 160.06 mW
     - 4,409.6 um2
     - 25,944, 958
   * - ``cibch_tx_1200_1_6``
     - +38.0 ps
     - +8.9 ps
     - +527.9 ps
     - 192.65 mW
     - 4,513.3 um2
     - 27,104, 982
   * - ``cibch_tx_eco_1200_1_6``
     - +38.0 ps
     - +8.9 ps
     - +527.9 ps
     - 192.66 mW
     - 4,513.3 um2
     - 27,104, 982
   * - ``cibch_tx_1_6_metal``
     - +55.0 ps
     - +1.7 ps
     - +696.5 ps
     - 160.48 mW
     - 4,572.3 um2
     - 27,437 (26,342 without spares), 1,190
   * - ``cibch_tx_eco_1_6_metal``
     - +55.0 ps
     - +1.7 ps
     - +696.5 ps
     - 160.48 mW
     - 4,572.3 um2
     - 27,437 (26,342 without spares), 1,190
   * - ``cibch_tx_rect_1_6``
     - +66.9 ps
     - +1.7 ps
     - +502.8 ps
     - 161.31 mW
     - 4,621.5 um2
     - 27,892 (26,797 without spares), 880

The testbench, coverage, gate-level runs and the sign-off's mutant draw pass on both functions
(93.3% of all and 95% of control mutants caught on ``cibch_tx_1_6``). The equivalence of each
final netlist with its synthesis (``make fix-equivalence`` and its grade and release 1.4 forms)
passed on all seven, and so did the SLVT share, the hold buffer count, the floorplan check against
each start and, on the spare-cell revisions, the spare check, the last two after they learned to
follow a chain through the new multiplexers (commit ``d87bca7``). The hand-off views were written
again by ``make views-fix``. The latency runs and the path excerpts of ``make signoff`` were not
run.
