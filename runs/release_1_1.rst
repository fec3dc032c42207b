=======================
Release 1.1 (run V2)
=======================

``make signoff RELEASE=1`` was run on a clean clone of commit 6a0c71c, which holds the records of
runs F4 and H1. It rebuilt synthesis, the base to GDS, the framer-growth ECO, the patched RTL's
synthesis, the handshake ECO on both 1.0 layouts, the hand-off views of all four revisions, ran
the sign-off command with ``--release`` on all four configurations, three side by side, and
every own check. It took 78 minutes 50 s (4,730 s). With the release bars an open item fails, and
``signoff/pending`` was empty. The four verdicts, as printed::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cibch_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed, 291 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cibch_tx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed, 218 s
    PASS  bench        16 of 16 items passed, 834 s
    PASS  coverage     3 of 3 items passed, 929 s
    PASS  mutants      2 of 2 items passed, 1837 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cibch_tx_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed, 276 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cibch_tx_eco_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every recorded figure with runs F4 (release 1.0) and H1 (release 1.1)
and found them within its bounds. Setup, hold, drop, power and cell counts were
the same as in F4 and H1 to the last digit of the reports, and the handshake revisions' DEFs were
the same as those of H1, because the flow and the ECO run at fixed thread counts. All 34 steps
of the run passed: the framer-growth and handshake builds, the 12 own checks of release 1.0, the
12 of release 1.1, the four sign-off runs and the four path excerpts::

    PASS eco_build         PASS handshake_build
    PASS scan_shift        PASS four_state        PASS four_state_net    PASS latency
    PASS slvt_share        PASS floorplan         PASS strip_nets        PASS eco_floorplan
    PASS eco_strip         PASS eco_scan_shift    PASS eco_four_state    PASS eco_slvt_share
    PASS hs_four_state_rtl PASS hs_latency        PASS hs_scan_shift     PASS hs_four_state
    PASS hs_slvt_share     PASS hs_floorplan      PASS hs_strip          PASS eco_hs_scan_shift
    PASS eco_hs_four_state PASS eco_hs_slvt_share PASS eco_hs_floorplan  PASS eco_hs_strip
    PASS signoff           PASS signoff_eco       PASS signoff_handshake PASS signoff_eco_handshake
    PASS paths             PASS eco_paths         PASS hs_paths          PASS eco_hs_paths
    34 passed, 0 failed

The release 1.1 bench of the handshake configurations holds ten of the twelve release 1.0 runs
and the two handshake sweeps, because the command allows twelve runs. The other two 1.0 runs
(``test=fabric_reset_sweep`` at 1.5 ns and ``test=core_access_reset`` with seed 12) pass on the
patched RTL in ``make handshake-bench``, which was not part of this run. The four-state checks
of release 1.1 held both resets for 7 Tclk + 3 Thclk at the eight clock pairs of the sweeps and
read ROWCOUNT first.

Handshake ECO
-------------

Both 1.0 layouts take the same edit (``eco/handshake.rst``). The figures are those of the
sign-off in this run, which signed off each 1.0 layout beside its 1.1 revision. The split of the
added and removed cells comes from the ECO's change list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Framer growth
   * - Cells added (8 flops, 41 gates, 3 hold buffers)
     - 52
     - 52
   * - Cells moved, resized
     - 0, 0
     - 0, 0
   * - Cells removed (3 settle count flops, 30 gates without loads)
     - 33
     - 33
   * - Added, moved and resized, of the 28,922 placed cells of release 1.0 (goal at most 2%)
     - 0.18%
     - 0.18%
   * - Macros moved
     - 0
     - 0
   * - Nets rerouted
     - 169
     - 169
   * - Setup, func, SS, release 1.0 and 1.1 (ps)
     - +93.4, +93.5
     - +100.0, +100.0
   * - Setup, shift, SS (ps)
     - +747.4, +725.8
     - +747.4, +725.8
   * - Hold, FF (ps)
     - +8.4, +8.4
     - +8.4, +8.4
   * - Static drop, worst rail
     - 2.13%, 2.13%
     - 2.13%, 2.13%
   * - Power at TT on the workload (mW)
     - 161.8, 161.5
     - 161.8, 161.5

The added cells lie beside the AHB-Lite slave and the core control, north-east of the die's
centre (``handshake_eco_cells.png``, drawn by ``make picture-handshake``).

Paths through the new logic
---------------------------

``make new-logic-paths`` timed every path through or ending at the 52 added cells, one corner a
session, on the layouts and parasitics of this run, after it had ended (the target came in a
later commit). Register names are shortened here. Its whole-design worst slacks equal the
sign-off's within 0.6 ps. The two revisions give the same paths within 0.1 ps, because the edit
lies in the north-east, away from the notch. The base::

    func SS setup, worst 5 of 15 paths through new cells, whole design +93.52 ps:
      +476.6 ps  from u_reset_sync.stage3  to u_control.insert_pending  (clk)
      +608.3 ps  from u_control.u_request_sync.synced  to u_control.u_snapshot_gate.u_icg  (clk)
      +632.8 ps  from u_control.u_request_sync.synced  to u_control.u_position_gate.u_icg  (clk)
      +670.1 ps  from u_reset_sync.stage3  to u_control.core_flag  (clk)
      +707.7 ps  from u_control.core_reset_recorded  to u_control.core_reset_recorded  (clk)
    shift SS setup, worst 5 of 15 paths through new cells, whole design +725.75 ps:
      +725.8 ps  from u_ahb.held_write  to u_control.insert_pending  (path delay, hclk to clk)
      +733.1 ps  from u_ahb.held_write  to u_control.u_position_gate.u_icg  (path delay, hclk to clk)
      +791.9 ps  from u_ahb.held_write  to u_control.u_snapshot_gate.u_icg  (path delay, hclk to clk)
      +822.7 ps  from u_ahb.fabric_flag  to u_control.u_fabric_flag_sync.stage1  (path delay, hclk to clk)
      +842.9 ps  from u_ahb.core_flag_return  to u_control.u_flag_sync.stage1  (path delay, hclk to clk)
    func FF hold, worst 5 of 10 paths through new cells, whole design +8.39 ps:
      +13.8 ps  from hwdata[4]  to u_ahb.held_position[4]  (hclk)
      +14.7 ps  from hwdata[1]  to u_ahb.held_position[1]  (hclk)
      +14.7 ps  from hresetn  to u_ahb.core_flag_return  (hclk)
      +15.0 ps  from hwdata[9]  to u_ahb.held_position[9]  (hclk)
      +15.7 ps  from hwdata[3]  to u_ahb.held_position[3]  (hclk)

The worst setup path through the new logic in the functional mode is the core reset into the
pending insertion, 476.6 ps above the 1 GHz bound. In the shift mode it is the 1 ns bound
between the clocks from the held write bit to the pending insertion, whose cone gained the
recorded reset term, and it sets the shift mode's worst slack. The worst hold through the new
logic is +13.8 ps, on the held data inputs that the hold repair buffered.

Not run: a top level with the views, real memory views of the register files, and a proof that
the six mutants of the new logic believed equivalent are so.
