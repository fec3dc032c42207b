=====================================
Sign-off of both revisions (run F4)
=====================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit 8a8e296, with the
placement of run W2. In one command it rebuilt synthesis, the base to GDS, the framer-growth ECO
on that base, the hand-off views of both revisions, ran the sign-off command on both
configurations side by side and every own check of both revisions. It took 40 minutes (2,400 s)
on this machine, the ECO's sign-off at ``-j 4`` being the longest step at 1,657 s. Both
configurations ended in SIGNOFF PASS, and the run wrote ``runs/signoff.csv``, so the record
check was not applicable in this run::

    PASS  ir           2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 935 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cibch_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  frozen       3 of 3 items passed, 207 s
    PASS  drc          3 of 3 items passed, 1650 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cibch_tx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run of the same command (run T1, a clean clone of 3fafcc7, on the base of run F3) took
39 minutes and passed every own check and the base's sign-off. The ECO's configuration failed
only its record check, because the new goal figure was not yet in the record::

    FAIL  record       21 of 22 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_changed_pct

Run F4 wrote that figure. The ECO's goals read 706 payload bits a cycle, a box of 22,480 um2 against at most 22,481, and
0% of cells moved or resized against at most 15%. The frozen check found 0 changes of logic,
placement and clock tree, and 783 nets were rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Framer growth
   * - setup slack, func, SS
     - +93.4 ps
     - +100.0 ps
   * - hold slack, both modes, FF
     - +8.4 ps
     - +8.4 ps
   * - setup slack, shift, SS
     - +747.4 ps
     - +747.4 ps
   * - static drop, VDD and VSS
     - 2.13% (14.9 mV), 1.92% (13.4 mV)
     - 2.13%, 1.92%
   * - power at TT on the workload
     - 161.8 mW, 133.3 mW of it in the register files (estimate)
     - 161.8 mW
   * - placed cells, without taps and fill
     - 28,922
     - 28,922
   * - cell area, without macros, taps and fill
     - 4,649 um2
     - 4,649 um2
   * - wire length
     - 320,979 um
     - 311,740 um
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - utilization of the L, cells, taps and macros (own floorplan check)
     - 43.3% placed
     - 47.6%
   * - mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Worst paths
===========

The lines below were printed by ``scripts/path_excerpt.py`` from the sign-off's path reports
(``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt``), three a mode and check. Each line
gives the slack, start and end, path group, cells on the data path, the two slowest cells and the
launch and capture clock arrivals. An input path's launch figure is the mean arrival that its
port delay counts from.

Base::

    func SS setup
      +93.4 ps  from pl_valid  to u_sequencer.g_line[3].g_pair.line_read_enable[1]  17 cells
                2 hold buffers (62 ps)  largest OR3x2_SL 47 ps, OR3x2_SL 43 ps  clock 354 / 307 ps
      +96.4 ps  from pl_valid  to u_sequencer.g_line[9].line_read_address[6]  16 cells
                2 hold buffers (71 ps)  largest XOR2x2_L 48 ps, OR3x2_SL 45 ps  clock 354 / 298 ps
      +103.5 ps from pl_valid  to u_sequencer.g_line[4].g_pair.line_read_enable[0]  17 cells
                2 hold buffers (71 ps)  largest XNOR2x1_L 41 ps, AO32x1_SL 40 ps  clock 354 / 307 ps
    func FF hold
      +8.4 ps   from u_input.payload[157]  to u_input.payload[152]  clock 160 / 188 ps
      +9.2 ps   from u_input.pin_data[434]  to u_input.payload[406]  clock 165 / 186 ps
      +9.5 ps   from u_output.payload_delayed[520]  to u_output.g_three.payload_extra[519]  clock 161 / 188 ps
    shift SS setup (path delay group, the 1 ns bound between the clocks)
      +747.4 ps from u_ahb.held_write  to u_control.insert_pending  6 cells
      +754.2 ps from u_ahb.held_write  to u_control.u_position_gate.u_icg  5 cells
      +780.8 ps from u_ahb.held_write  to u_control.u_snapshot_gate.u_icg  4 cells
    shift FF hold: the same three paths as func

Framer growth::

    func SS setup
      +100.0 ps from pl_valid  to u_sequencer.g_line[3].g_pair.line_read_enable[1]  17 cells
                2 hold buffers (58 ps)  clock 355 / 307 ps
      +100.4 ps from pl_valid  to u_sequencer.g_line[9].line_read_address[6]  16 cells
                2 hold buffers (68 ps)  clock 355 / 299 ps
      +107.7 ps from pl_valid  to u_sequencer.g_line[4].g_pair.line_read_enable[0]  17 cells
                2 hold buffers (68 ps)  clock 355 / 307 ps
    func FF hold
      +8.4 ps   from u_input.payload[157]  to u_input.payload[152]  clock 160 / 188 ps
      +8.8 ps   from u_input.pin_data[434]  to u_input.payload[406]  clock 165 / 187 ps
      +9.1 ps   from u_input.pin_data[105]  to u_input.payload[74]  clock 163 / 187 ps
    shift SS setup and FF hold: the same paths and figures as the base

The worst setup paths of both revisions run from ``pl_valid`` through the row counter's
increment and the sequencer's read-address and read-enable decode, 16 or 17 small cells of 40 to
50 ps each, after the 350 ps port budget. Two hold buffers on ``pl_valid`` (58 to 71 ps) sit on
them, because the same port also feeds the pin register, which needs them for hold. The ECO's
shorter payload wire gains 4 to 7 ps there. The worst hold paths are scan shift paths from one
payload register's output to the next flop's scan input, where the capture flop's clock arrives
21 to 28 ps after the launch flop's. Both revisions share them, since the ECO moved no cell.

Own checks
==========

Every own check passed, on the base and on the framer-growth revision::

    PASS scan shift: 12 chains, 6242 flops, 658 shift cycles at 10 ns          (base and ECO netlists)
    PASS four-state: ... known after both resets                                (RTL, base and ECO netlists)
    PASS latency: 4 cycles payload to row, four-row loop closed with 0 cycles to spare
    PASS slvt share 1.76% is at most 32%                                        (base and ECO netlists)
    floorplan check passed (0 misses)                                           (base, placed)
    15 register files and 885 other signal pins against the base, 708 payload pins moved up by 13.230 um
    floorplan check passed (0 misses)                                           (ECO)
    708 signal nets in the strip: 708 payload port nets of 708, 0 others        (base)
    0 signal nets in the notch: 0 payload port nets of 708, 0 others            (ECO)

Not checked in this run: a top level with the views, and the register files' real timing and
power, since the kit has typical-only views of them. Figures that rest on them are estimates.
