=====================================
The 1.2 GHz grade's flow (A to E)
=====================================

The grade is the release 1.1 function synthesized and laid out at 833 ps on the frozen base
outline, with the release 1.2 flow's floorplan, register file placement, pins, blockages, grid,
scan and split repair. Run G1 (``measure_1_2_at_1200.rst``) had timed the release 1.2 layouts at
833 ps: 146 endpoints failed, worst -97.2 ps from a payload register into a lane's payload
partial. The runs below were judged at placement and after global route with ``make
path-classes``, which counts endpoints by path class at SS. Slack in this record is at SS in
func mode and hold at FF. Each run built the whole layout in a folder of its own, at four threads
and eight for detailed routing.

Synthesis at 833 ps
-------------------

The grade synthesizes the release 1.1 RTL against ``constraints/cibch_tx_1200_func.sdc``.
Synthesis gave 21,372 cells (20,904 at 1.0 GHz), 7,616 um2 with the register files (7,558),
and 3.8% SLVT (0.15%), and it estimated the clock met with 4 ps to spare. Its worst path is again
a payload register into a payload partial, with an ``AO32``, two full adders and five XOR levels.
Its netlist is the same for every run below.

Runs
----

A (commit f9c4602) is the release 1.2 flow unchanged at 833 ps. Placement failed one endpoint by
27.0 ps (an old group into its partial), and the payload class kept 51.4 ps. After the tree the
repair met 75 failing ends, all but a few from ``scan_en`` into the ``hclk`` corner (-128 ps
before repair), because the flow leaves ``scan_en`` free for shift hold and its paths then carry
40% of 833 ps as input delay. These paths exist in no sign-off mode. The repair spent its rounds
on them, took ``pl_valid``'s input buffer away and left the sequencer's read-address registers
late on the tree. Sign-off of A passed setup (+45.7 ps) and hold (+5.9 ps) but failed two items::

    fail port_skew/func/SS/clk: 0.047068 ns (at most 0.04165), u_sequencer.g_line[2].line_read_address[3]$_SDFF_PP1_/CLK at 0.3683, mean 0.3213; 15 of 1582 port registers over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: pl_valid

B1 and B2 placed each lane's E1 payload registers at the input end of its payload reduction, as
review row R1.3-1 asks (``flow/payload_registers_1200.tcl``, ``make r13-trial-e1``). After global
placement each register goes to the centre of the gates that its output feeds, and the rest is
placed again around it with the pin registers held, three times. The pin-to-E1 wire grew from
3,861 to 14,659 um and the E1 output nets from 12,959 to 15,734 um. B1 placed again without
timing and lost 153 ps on the payload class at placement (-101.3 ps). B2 placed again with
timing, as committed in e37a5a8, and came to -10.2 ps at placement, +25.3 ps after global route
and +36.1 ps on the flow's final parasitics. Its placement started from A's, so against A the
move cost 61.6 ps on the payload class at placement and 11.8 ps at the end. In the grade's netlist the
E1-to-E2 paths carry 4 to 9 ps of wire delay, because synthesis at 833 ps maps the reduction into
faster cells and the timing-driven placement keeps each tree compact. Moving the registers only
adds their long input wire. The grade's flow leaves the move out, and the trial stays in the
project as ``make r13-trial-e1``.

C (commit 8a5a703) leaves ``scan_en``'s setup paths out of the flow, in a branch of the grade's
SDC that only the flow's ``SCAN_ENABLE_FREE`` reaches, with its reason. The repair after the tree
then met 6 failing ends instead of 75, and ``pl_valid`` kept its buffer. The framer-growth ECO
run on C as a trial gave setup +53.0 ps, hold +1.1 ps (``hwdata[9]``) and port skew 30.5 ps, with
no cell moved or resized.

D took the margins that run G1 derived again from both release 1.2 layouts (18 ps payload, 12
scan, 11 flop to flop, 9 register file, 3 AHB-Lite) and a step that puts a buffer back at any
input port left feeding logic after the tree's repairs (``flow/port_buffers_1200.tcl``). Its first
version took a hold delay cell at a port for logic and put 22 buffers behind payload inputs, so D
was stopped after the tree. E (commit 4908209) counts a hold cell as the port's buffer and is the
grade's flow. The port step added buffers at ``scan_in[0]`` and ``scan_in[11]`` only.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - A
     - B2
     - C
     - E
     - ECO trial on E
   * - worst at placement, ps
     - -27.0
     - -10.2
     - +16.1
     - +16.1
     -
   * - payload class at placement, ps
     - +51.4
     - -10.2
     - +16.1
     - +16.1
     -
   * - flow's worst after global route, ps
     - -68.3 (``scan_en``)
     - -48.6 (``scan_en``)
     - +36.5
     - +12.7
     -
   * - path classes after global route, worst, ps
     - over +30
     - +25.3
     - +37.8
     - +13.6
     -
   * - path classes on the flow's final parasitics, worst, ps
     - +47.9
     - +36.1
     - +47.6
     - +33.2
     -
   * - sign-off setup, ps
     - +45.7
     - not run
     - not run
     - +39.1
     - +39.1
   * - sign-off hold, ps
     - +5.9
     - not run
     - not run
     - +2.4
     - +2.4
   * - port skew, ps (bar 41.7)
     - 47.1
     - not run
     - not run
     - 29.9
     - 29.9
   * - hold buffers (setup call's)
     - 1,131 (71)
     - 981 (49)
     - 1,055 (65)
     - 963 (76)
     - 963
   * - SLVT share
     - 6.26%
     - 5.28%
     - 6.36%
     - 3.92%
     - 3.92%
   * - global route overflow
     - not read
     - 11 gcell edges
     - 20 gcell edges
     - 15 gcell edges
     -

C and E share one placement. It differs from A's, because the SDC's branch for the flow also
reaches the timing-driven placement. The path classes hold ``scan_en`` at 0 as sign-off's func mode
does. A's figures at placement and after global route were taken before the report counted as
sign-off does (parasitics read again after the constraints, joint input timing off), and the
others after. Sign-off
of E ran the slack, clocks, electrical, exceptions and sdc checks. The canonical build of the
grade (``make r13-eco`` into ``build/flow_1200`` and ``build/eco_1200``) gave DEFs equal to E's
byte for byte.

E's worst path runs through the 32-bit count of rows sent in the core control, which no plan class
names and the framer growth does not touch. By class on sign-off's parasitics::

    class {other}                              endpoints     31  worst    39.1 ps
    class {payload reduction, E1 to E2}        endpoints     62  worst    41.6 ps
    class {flop line read select to E2}        endpoints     62  worst    43.7 ps
    class {pl_valid}                           endpoints     93  worst    46.3 ps
    class {output port}                        endpoints    775  worst    58.9 ps
    class {old group reduction, read to E2}    endpoints    310  worst    85.2 ps
    class {row register, E3 to E4}             endpoints    424  worst   174.9 ps

The E1-to-E2 worst path has 12 cells with 701.8 ps of cell delay and 4.4 ps of wire delay (RVT 10,
LVT 2). The ``pl_valid`` class closes with 46.3 ps without the row counter moved or the decode
buffered by bank, so neither was added, and the restructured decode has no path report for a
reason. The row register's class keeps 174.9 ps. At the notch's east edge (``make east-cut``) the
grid leaves 1,235 of 1,338 M6 tracks at its worst strap column against 837 eastward nets, and
490 M6 segments cross it (37% of the tracks), so the east-west legs needed no layer rule.

The framer growth trial
-----------------------

Review row R1.3-2 accepts a grade base only when the framer-growth ECO, run on it as a trial,
meets 833 ps. On E the ECO moved and resized no cell, and sign-off of the trial gave the base's
own worst path and slack. The payload class lost 1.1 ps (41.6 to 40.5 ps, on another bit), and
``pl_valid``'s class gained 4.9 ps. In release 1.2 the ECO took 14.3 ps from the payload class.

Hold cells of the setup repair
------------------------------

The router's setup repair mends hold misses below zero that it meets, with ``BUFx2`` and ``BUFx4``,
before the hold call with its class margins runs: 65 after the tree and 11 after global route in
E. The router has no option that leaves this out. On C's database before hold repair, the setup
call with ``-skip_last_gasp`` added the same cells, and one restricted to a sequence of moves
added none but resized 20,485 cells, so the grade keeps the stock call and counts these cells.

Not run
-------

B1, B2, C and D were not signed off. D did not reach global route. The power, drop and placement
checks ran only on A among these runs.
