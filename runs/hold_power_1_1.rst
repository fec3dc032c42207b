==================================
Hold and power of release 1.1 (M1)
==================================

Run M1 measured the hold buffers, the hold need and the power of the four layouts of run V2, the
clean-clone build of commit 6a0c71c that signed off release 1.1. It read that build and wrote
nothing into it. ``make hold-report-1-1 HOLD_BUILD=<V2 build>`` at commit b430524 ran
``make hold-report`` for each revision and then ``make hold-margins``, in 41 s. For each
revision the router's timer ran two sessions of four threads. The first read the final layout
with the sign-off's FF parasitics and the func constraints, with the clock tree taken as built.
The second read the global route stage database (``5_1_grt.odb``) with both of the flow's corners
and its own constraints, and estimated parasitics from the global routes as the flow does. The
rest came from the sign-off's own outputs: the timing tables of func and shift at SS and FF, the
power per instance at TT on the workload and the sign-off's clock and register groups. Outputs
are in ``build/measure/<revision>/``, with the text report in ``hold_report.txt``.

The flow's slack of both framer-growth revisions is that of the base's global route stage,
because the ECO runs on the routed base and repairs no hold.

Hold buffers
------------

A hold buffer is an instance named ``hold<N>``, or ``eco_hs_hold<N>`` for the three of the
handshake ECO. Its output is followed through the logic to the
register, register file and port pins that it reaches, and its input back to the ports and
registers that feed it. A scan input pin makes it a scan buffer and a register file pin a
register file buffer. On other pins it takes the class of what feeds it: a payload port, an
AHB-Lite port, ``scan_in`` or ``scan_en``, or else registers (flop to flop). A buffer that serves
several classes is counted once, in the first of payload input, scan input, flop to flop,
register file pin and AHB-Lite input. Eight buffers serve two classes (four scan and flop to
flop, four scan and register file). Release 1.1 (both revisions)::

    hold buffers: 3733
    class                 buffers  cell types
    payload input            1966  BUFx2_ASAP7_75t_R 1084, BUFx4_ASAP7_75t_R 882
    scan input               1497  BUFx2_ASAP7_75t_R 1167, BUFx4_ASAP7_75t_R 330
    flop to flop              206  BUFx2_ASAP7_75t_R 174, BUFx4_ASAP7_75t_R 32
    register file pin          60  BUFx2_ASAP7_75t_R 60
    AHB-Lite input              3  BUFx2_ASAP7_75t_R 3
    output port                 1  BUFx2_ASAP7_75t_R 1
    payload inputs by hold buffers in series from the port: 68 with 1, 161 with 2, 336 with 3, 142 with 4

Release 1.0 has 3,730, with 1,498 on scan inputs and none on AHB-Lite inputs. The three AHB-Lite
buffers are those that the handshake ECO added, and one scan buffer of release 1.0 drives a
scan output in release 1.1. Of the 1,966 payload buffers, 1,964 are on ``pl_data`` and two on
``pl_valid``. Run W2 recorded 1,830 on the payload inputs and 1,488 on the scan inputs by a count
that its record does not state.

Hold need at FF
---------------

For the worst and the median endpoint of each class at sign-off (func, FF), the path was reported
with and without the derates in the same session. OCV is the slack that the 5% derates take, after the clock
reconvergence credit. The clock offsets are the arrivals before derate, late for the capture and
early for the launch, against the sign-off's mean arrival of the capturing clock's flops
(176.5 ps on ``clk``, 70.2 ps on ``hclk``). A payload path is launched at its reference
register's clock and gets no reconvergence credit. The need is the data delay that gives zero
slack, and the flow repairs to the need plus its 10 ps margin. Release 1.1 base, in ps, with the
register names shortened::

    endpoint          slack  hold  unc   ocv   capt launch  need   data hold buf  pin
    payload_median     26.6   7.1  8.0  21.5   +6.8   -5.3  48.6   75.3     44.7  u_input.pin_data[426]/D
    payload_worst      17.5   8.1  8.0  21.1   +7.3   -5.3  49.8   67.3     14.5  u_input.pin_data[483]/D
    scan_median        23.9   7.4  8.0   2.3   +6.1   -3.7  27.6   42.0      0.0  u_input.pin_data[23]/SI
    scan_worst          8.4   7.2  8.0   4.1   +2.7   -8.2  30.2   31.9      0.0  u_input.payload[152]/SI
    flop_median        45.4  -0.4  8.0  16.0   +3.8   -5.4  32.8   76.7      0.0  ...u_line.write_data[22]/D
    flop_worst         11.0   7.6  8.0  11.3   +2.7   -9.5  39.0   47.1      0.0  ...payload_extra[615]/D
    regfile_median     36.8  50.0  8.0   8.1  -31.1   -3.0  38.1   70.6      0.0  ...g_line[3]...wdata_in[27]
    regfile_worst      16.9  50.0  8.0  10.5  -25.4   -8.3  51.4   65.8      0.0  ...g_line[1]...wdata_in[6]
    ahb_median         52.7   1.5  8.0  10.8   +1.7   -1.7  23.7   76.5      0.0  u_ahb.hrdata[12]/D
    ahb_worst          13.8   4.3  8.0   8.9   +1.5   -1.7  24.5   38.3      0.0  u_ahb.held_position[4]/D

The payload inputs need about 50 ps of delay, the largest part OCV (21 ps) on two clock paths of about
170 ps each, and they carry the most hold delay (up to 45 ps of buffers). Before derate the early
and late arrivals of a clock pin still differ, by 10.0 ps at ``u_output.row_data[295]`` (171.2 and
181.2 ps) in this session, and that difference is part of the clock offsets above. In the framer-growth revision
the worst payload input is ``pl_data[370]`` at +12.8 ps, with its capture clock +11.4 ps from the
mean and 39.0 ps of hold buffers.

Flow against sign-off
---------------------

Each endpoint's hold slack at FF after the flow's repair was compared with sign-off's on the same
endpoint, the worse of func and shift. The difference (flow less sign-off) is taken over the
endpoints that the flow left within 20 ps of its 10 ps margin. In ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Flow worst, median
     - Sign-off worst, median (base; framer growth)
     - Near the margin
     - Difference worst, median (base; framer growth)
   * - payload input
     - 733
     - +16.7, +21.1
     - +17.7, +26.9; +13.1, +22.4
     - 643
     - +3.7, -5.6; +8.7, -1.1
   * - scan input
     - 6,239
     - +10.6, +24.5
     - +8.4, +23.9; +8.4, +23.8
     - 4,485
     - +11.4, +0.4; +11.5, +0.4
   * - flop to flop
     - 5,487
     - +13.2, +46.5
     - +11.0, +45.5; +11.0, +45.6
     - 1,397
     - +11.1, +3.3; +11.3, +3.2
   * - register file pin
     - 1,196
     - +15.7, +36.2
     - +16.9, +36.7; same
     - 274
     - +5.7, -0.1; +5.7, +0.0
   * - AHB-Lite input
     - 42
     - +12.8, +58.3
     - +13.8, +52.9; same
     - 12
     - +3.3, -1.3; same

The largest differences are not single endpoints. Among the scan inputs near the margin, 22 lose
more than 8 ps at sign-off (99th percentile 7.3 ps), the worst
``u_output.g_three.payload_extra[458]`` SI from a write data register of lane 1, line 1 (flow
+29.1, sign-off +17.7). Among flop-to-flop endpoints, 121 lose more than 8 ps (99th percentile
9.6 ps), the worst on the paths from the pin registers into the payload registers
(``u_input.payload[375]``: flow +26.4, sign-off +15.3).

The framer-growth ECO's loss on each payload input, the worst endpoint of the bit at sign-off in
the base less that in the framer-growth revision:

.. list-table::
   :header-rows: 1

   * - Release
     - Worst bit
     - Median
     - ``pl_data[370]``
   * - 1.0
     - 16.3 ps (``pl_data[306]``)
     - 4.7 ps
     - 9.0 ps
   * - 1.1
     - 15.9 ps (``pl_data[306]``)
     - 4.4 ps
     - 8.7 ps

Release 1.0 gives the 9.0 ps on ``pl_data[370]`` that run F4 recorded, but the largest loss is
on other bits, whose base slack was larger. ``pl_data[306]`` goes from +34.8 to +18.8 ps.

The margins derived from these figures are in the specification's section on hold margins:
20 ps on payload inputs (3.7 ps plus the worst bit's 15.9 ps), 12 ps on scan inputs and flop to
flop, 6 ps on register file pins and 4 ps on AHB-Lite inputs.

Clock arrivals of the payload registers
---------------------------------------

Against the mean of the ``clk`` flops, from the sign-off's clock sinks (midway between the early
and late arrival), in ps:

.. list-table::
   :header-rows: 1

   * - Corner, revision
     - Mean
     - Pin registers, least, median, most
     - Payload registers, least, median, most
   * - SS, base
     - 327.2
     - -3.2, -0.9, +2.4
     - -4.1, -2.4, +0.3
   * - SS, framer growth
     - 327.4
     - -3.5, -1.1, +5.7
     - -3.4, -1.6, +1.3
   * - FF, base
     - 176.5
     - -0.8, +1.9, +3.8
     - -5.1, -3.0, -1.3
   * - FF, framer growth
     - 176.6
     - -0.7, +1.9, +6.8
     - -4.8, -2.6, -1.0

The pin registers sit within 4 ps of the mean on the base and the payload registers that they
feed 1 to 5 ps before it. The ECO moves the latest pin register 3 ps later at FF and 3.3 ps at SS.

Power
-----

Power at TT on the workload from the sign-off's table of instances (release 1.1 base). The clock
network is the sign-off's clock group (clock buffers and clock gates, with the nets that they
drive), registers are its sequential group without the register files, and hold buffers are
taken out of the combinational cells. The register files carry 82.76 mW from their Liberty views
and the 50.50 mW that the specification's limits add per macro. Every figure is an estimate,
because the register files have typical views only.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 base (mW)
     - 1.1 base (mW)
   * - Register files
     - 133.26
     - 133.26
   * - Clock network
     - 4.04
     - 4.04
   * - Registers
     - 12.37
     - 12.29
   * - Combinational
     - 10.74
     - 10.61
   * - Hold buffers
     - 1.36
     - 1.31
   * - Total, equal to the sign-off's figure
     - 161.77
     - 161.52

The framer-growth revisions are within 0.01 mW of their bases. The hold buffers take 0.8% of
the total and 4.6% of the standard cells' power.

Checks
------

The first session agrees with sign-off's func FF slack within 0.5 ps on every endpoint below
18.0 ps of sign-off slack (1.0 base) and 23.7 ps (1.1). Above that, 513 flop-to-flop and 4
AHB-Lite endpoints of release 1.1 differ by up to 13.1 ps (``g_lane[0].u_parity.old_partial[8]`` D). The cause was
not found, and only the class's worst and median paths rest on this session. The global route
session gives a worst hold slack of +10.58 ps against the +10.53 ps that the flow's repair
reported. Each script was seen to fail: a missing layout stops the target, a sign-off table row
with five fields, a flow table row with two, a path report without its hold time line, an
endpoint that is not in the layout and a session without the libraries each end with an error.

Not measured: hold at SS, the flow's slack after the clock tree stage alone, the hold buffers
that each stage inserted, the cause of the early and late arrival difference before derate, and
14 endpoints of the handshake ECO's new flops, which the global route stage does not hold.
Release 1.2 is not built yet. The same target takes its layouts as ``HOLD_REVISION=base_1_2``
and ``eco_1_2``.
