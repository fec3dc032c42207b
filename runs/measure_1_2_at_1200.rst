===================================
Release 1.2 layouts at 1.2 GHz (G1)
===================================

Run G1 timed the two routed release 1.2 layouts with the grade's constraints and limits, before
any grade layout existed, and derived the grade's hold margins again from the same two layouts
at 1.0 GHz. It read the release 1.2 build and wrote nothing into it. The figures come from the
scripts of commit 3fad17c with the changes named below, which were not committed when the run was
made. Four partial sign-off runs were made, each with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Configuration and layout
     - Checks
     - Output
   * - ``cibch_tx_1200``, release 1.2 base
     - slack, clocks, electrical, ir
     - ``build/signoff/g1_base``
   * - ``cibch_tx_eco_1200``, release 1.2 framer growth on that base
     - slack, clocks, electrical, ir
     - ``build/signoff/g1_eco``
   * - ``cibch_tx_1_2``
     - slack, power
     - ``build/signoff/cibch_tx_1_2``
   * - ``cibch_tx_eco_1_2``
     - slack, power
     - ``build/signoff/cibch_tx_eco_1_2``

The first two used ``-D layout=`` (and ``-D base=`` for the framer growth) to point the grade's
configurations at the release 1.2 databases. The hold report needs the sign-off's power tables
as well as its timing tables and FF parasitics, so the two release 1.2 runs included the power
check.

Setup at 833 ps
---------------

Both layouts fail setup at SS and pass everything else that was run. The electrical check
passed 13 of 13 items on each::

    fail setup/func/SS: -0.097244 ns (at least 0), u_input.payload[242]$_DFF_P_/QN to g_lane[0].u_parity.payload_partial[5]$_DFF_P_/D; 146 of 13730 endpoints miss, by 5.626 ns in all
    fail setup/func/SS: -0.11153 ns (at least 0), u_input.payload[242]$_DFF_P_/QN to g_lane[0].u_parity.payload_partial[5]$_DFF_P_/D; 146 of 13730 endpoints miss, by 5.713 ns in all

The first line is the base, the second the framer growth. Setup at TT is +77.0 ps (base) and
+76.4 ps, at FF +160.6 and +159.9 ps, and the shift mode has +541.8 ps at SS. Hold is +2.5 and
+2.7 ps at FF, as at 1.0 GHz.

The failing endpoints fall into four classes. The counts below sort the sign-off's own timing
table by the rules of ``scripts/path_classes.tcl``. Each worst path was split in OpenROAD's timer
on the sign-off's database with its SS parasitics, read before and after the constraints as the
sign-off reads them, which gives the sign-off's slack to 0.1 ps. Data delay runs from the launch
register's clock pin (or the port, after 350 ps of budget) to the endpoint. Wire delay is the
interconnect delay between pins alone, because the load of a wire counts in the delay of the cell
that drives it. Clock arrivals are at SS, and the capture is 833 ps later.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (base; growth)
     - Worst (ps, base; growth)
     - Worst path, base
     - Data delay (ps): cells, wire
     - Cells by threshold
     - Launch, capture clock (ps)
   * - payload reduction, E1 to E2
     - 62; 62
     - -97.2; -111.5
     - ``u_input.payload[242]`` to ``g_lane[0].u_parity.payload_partial[5]``
     - 846.3: 836.8 in 11 cells, 9.3 (growth 860.8: 850.7, 10.0)
     - RVT 8, LVT 3
     - 308.0, 266.9
   * - ``pl_valid`` into the sequencer
     - 34; 34
     - -76.2; -77.2
     - ``pl_valid`` to ``u_sequencer.g_line[4].g_pair.line_read_enable[0]``
     - 30.1 at the port, then 416.9: 405.9 in 15 cells, 10.9
     - SLVT 14, RVT 1
     - 309.3 (reference register), 261.3
   * - flop line read select to E2
     - 43; 43
     - -63.8; -63.8
     - ``u_sequencer.read_row[1]`` to ``g_lane[1].u_parity.old_partial[0]``
     - 811.2: 800.3 in 14 cells, 10.9
     - RVT 10, LVT 2, SLVT 2
     - 307.0, 260.2
   * - old group reduction, read to E2
     - 7; 7
     - -34.3; -34.3
     - ``u_store.g_lane[1].g_line[5].u_line.old_group[8]`` to ``g_lane[1].u_parity.old_partial[170]``
     - 776.9: 772.7 in 9 cells, 3.9
     - RVT 9
     - 307.4, 261.0

The ``pl_valid`` class has 24 endpoints on the lines' read addresses and 10 on their read
enables. Nothing fails from E3 into the row register (E4), on a register file's read or write, or
in any other class. After the launch register the E1-to-E2 path has an inverter, an ``AO32`` and
eight XOR, XNOR and full-adder levels, with almost no wire delay of its own, and the framer growth adds 14.5 ps of data delay to it with the clocks unchanged. The
capture registers of every class get their clock 41 to 48 ps before the launch registers, and
the reconvergence credit gives 20.3 ps of it back (none on the port path).

The flop line read select is not one of the plan's classes. ``read_row[1:0]`` selects the entry of
each lane's four-row flop line, and the select fans out through two inverters (43 loads on the
second) into the entry multiplexers ahead of the old-group reduction. The 7 endpoints of the
old-group class start at a register file's channel register (``old_group``) and are 34.3 ps short, not the 500 ps of
slack that the plan gives the register file's own read and write paths. ``scripts/path_classes.tcl``
put both under one old-group class. It now gives the flop line read select a class of its own,
ahead of the old-group rule, and its output and interface are otherwise unchanged. Its report on
the base (``make path-classes`` with the SS parasitics of G1, report in ``build/paths/``)::

    endpoints below 0.0 ps 143, worst -97.9 ps, total -5533.5 ps
    class {payload reduction, E1 to E2}        endpoints     62  worst   -97.9 ps  total    -3473.9 ps
    class {pl_valid}                           endpoints     31  worst   -69.7 ps  total     -717.6 ps
    class {flop line read select to E2}        endpoints     43  worst   -64.7 ps  total    -1212.3 ps
    class {old group reduction, read to E2}    endpoints      7  worst   -38.8 ps  total     -129.7 ps

On the framer growth it gives 143 endpoints and -112.1 ps. It differs from the sign-off in three
ways:

- It reads the constraints before the parasitics, so the register that stands for the mean clock
  arrival is chosen without wire loads. That puts the ``pl_valid`` class 6.5 ps short of the
  sign-off's worst and misses 3 of its endpoints. Reading the parasitics first gives -73.9 ps and
  146 endpoints.
- The router's timer times a gate's inputs that carry one signal as switching together (see
  below), which costs up to 4.2 ps on the channel-register path (-38.8 against -34.6 ps with it
  off).
- Its split starts at the launch register's output, so its cell delay leaves out the clock-to-output
  arc (97.7 ps on the E1-to-E2 path).

Port skew and static drop
-------------------------

The clocks check passed on both layouts. All 1,580 port registers of ``clk`` are within the
41.65 ps bar of the mean arrival at every corner. The largest offsets, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base
     - Framer growth
     - Register
   * - SS
     - 10.5
     - 10.3
     - ``u_sequencer.g_line[2].line_read_address[1]``
   * - TT
     - 7.2
     - 7.2
     - ``u_store.g_lane[1].g_line[2].u_line.write_data[3]``
   * - FF
     - 9.3
     - 9.2
     - ``u_sequencer.read_row[4]``

The ir check with the grade's register file power (4.2 mW per 128x64 and 3.0 mW per 64x64) passed
on both, with the same figures::

    drop/VDD 2.649 % (at most 3), 18.5 mV at clkbuf_0_clk (115.29, 131.49)
    drop/VSS 2.1249 % (at most 3), 14.9 mV at clkbuf_leaf_70_clk (136.566, 31.86)

Hold margins of the grade
-------------------------

The margins were derived as release 1.2 derived its own. ``make hold-report`` ran on
``HOLD_REVISION=base_1_2`` and ``eco_1_2`` with ``HOLD_CLASS_MARGINS`` listing the release 1.2
flow's margins (payload 20, scan 12, flop 12, register file 6, AHB-Lite 4), then
``make hold-margins``. The 1.0 GHz sign-off gave +69.8 and +55.5 ps of setup and +2.5 and +2.7 ps
of hold, 160.06 mW on each. The flow's slack of both revisions is that of the base's global route
stage. Sign-off's is the worse of func and shift at FF, and a difference counts over the endpoints
that the flow left within 20 ps of their class's margin.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Flow less sign-off, worst (ps, base; growth)
     - ECO loss, worst bit (ps)
     - Margin (ps)
   * - payload input
     - 732
     - +7.8; +11.7
     - 9.7 (``pl_data[330]``)
     - 18
   * - scan input
     - 6,247
     - +10.8; +11.0
     -
     - 12
   * - flop to flop
     - 5,484
     - +10.2; +10.3
     -
     - 11
   * - register file pin
     - 1,196
     - +9.0; +9.0
     -
     - 9
   * - AHB-Lite input
     - 52
     - +3.0; +3.0
     -
     - 3

The payload margin is the base's +7.8 ps plus the 9.7 ps that the framer growth takes from
``pl_data[330]``, 17.5 ps. The median bit loses 4.3 ps and ``pl_data[370]`` 5.9 ps. Against
release 1.2 the register file pins need 3 ps more, the payload inputs 2 ps less and the flop and
AHB-Lite classes 1 ps less. Sign-off's worst register file pin is at +2.5 ps (``ren_in`` of a
line 4 register file), and the largest difference on that class is on ``ren_in`` of a line 5
register file. The margins are in ``build/measure/base_1_2/margins.txt``.

The hold report's own session
-----------------------------

The release 1.2 review found that the hold report's session, which times the final layout with
the sign-off's FF parasitics, differed from the sign-off by up to 13 ps on 1,252 endpoints with
more than 9.4 ps of slack. The cause is an option of the router's timer that is on by default.
It times the inputs of a gate that carry one signal as switching together, where the sign-off's
timer takes them one by one. The flop paths that differ are long ones, such as
``u_input.row_counter[7]`` into a ``line_read_enable`` (13.3 ps) and
``u_sequencer.read_first_period`` into the old-group reduction of lane 0 (up to 12.1 ps). The hold report now passes settings to the session through
``HOLD_TIMER_SETTINGS``, which the make include sets to turn that option off. The flow's own
session keeps the default, because it stands for the flow's repair.

.. list-table::
   :header-rows: 1

   * - Func FF, against sign-off
     - Base, before
     - Base, after
     - Framer growth, before
     - Framer growth, after
   * - Endpoints more than 0.5 ps apart
     - 1,252
     - 741
     - 512
     - 0
   * - Of them flop to flop
     - 508
     - 0
     - 509
     - 0
   * - Largest difference (ps)
     - 13.26
     - 0.73
     - 13.26
     - 0.36

Other causes were ruled out:

- The liberty set and the timer's other settings. The sign-off's copies of the sequential
  libraries drop the ``when`` condition of the clock gates' falling output arc, and its session
  turns on recovery, removal and gating checks. The session's steps in OpenROAD's timer, with the
  kit's own libraries and the sign-off's database, matched every endpoint within 0.01 ps, output
  ports included.
- The database. The router's timer on the sign-off's own DEF showed the same 508 flop endpoints.
- The read order, loads, derates, corner and clock propagation. Both sessions read the SPEF before
  and after the constraints, with the same SDC, one corner and propagated clocks.

The 741 endpoints left on the base are every input path on ``clk`` (706 ``pl_data``, 24
``pl_valid`` and 11 ``scan_in``), 0.5 to 0.7 ps above the sign-off. The constraints' helper picks
the register nearest the mean arrival with its own rules in each timer. The sign-off takes
``u_output.row_data[495]`` and the router's timer ``u_output.g_three.payload_extra[241]``, and
their early arrivals at FF are 143.4 and 144.1 ps. The output ports, which the report leaves out,
still differ by up to 19.7 ps. For an output's hold check the router's timer takes that
register's late arrival (169.4 ps), where the sign-off takes the early one. The margins above do
not depend on this session, because they come from the sign-off's own tables and the flow's
session. In the hold need table only ``ahb_worst`` moved (+5.0 to +5.2 ps). The report before the
change is kept in ``build/measure/eco_1_2_joint_inputs``.

Not run
-------

No check of the grade's configurations other than slack, clocks, electrical and ir was run on
these layouts. The power check was left out at 833 ps, so no power figure at 1.2 GHz was recorded,
although the ir check computed one for the drop. ``make hold-report-1200`` and the path class
report at placement wait for a grade layout. ``scripts/path_classes.tcl`` still reads the
constraints before the parasitics and runs with the router's default, so its figures stay a few
picoseconds off the sign-off's, as listed above.
