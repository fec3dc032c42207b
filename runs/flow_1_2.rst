===============================================
Release 1.2 flow: hold repair apart (K1 to K3)
===============================================

Release 1.2 implements the release 1.1 function again on the frozen base outline, with the
floorplan, register file placement, pins, blockages, grid, placement settings and synthesis of
release 1.0. Only the steps after the clock tree changed (``flow/config_1_2.mk``): setup and hold
are repaired in separate calls in the project's own hooks after the tree and after global route,
the delay cells ``HB3xp67`` and ``HB4xp67`` in RVT and LVT are freed for the hold call alone, the
payload pin registers' branch is checked against the mean arrival, the chains are stitched again
by clock leaf, and the hold delay from ``pl_valid`` goes on the branches after its fanout splits.
Three runs decided the settings. Each ran the stages from the clock tree on, with four threads
and eight for the detailed route. Counts by class come from ``make hold-classes`` on the stage
databases of K3. K1 and K2 were overwritten by the next run, and their counts come from the
stage logs.

K1: the split calls with the stock padding
------------------------------------------

K1 ran the first version of the hooks with provisional margins of 4 ps on flops, scan and
register file pins and 14 ps on the payload inputs, and the chains of the placement stitch. It
was the short trial that the plan asks for before the flow counts on the delay cells. After the
tree the hold call met 868 endpoints below the margin, the worst ``u_input.pin_data[696]/D`` at
-44.9 ps, and picked the delay cells for most of the long repairs::

    Before hold repair:    78 hold cells
    [INFO RSZ-0046] Found 868 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1504 hold buffers.
    After hold repair:     7 BUFx4_ASAP7_75t_R
    After hold repair:   842 BUFx2_ASAP7_75t_R
    After hold repair:   462 HB3xp67_ASAP7_75t_R
    After hold repair:   271 HB4xp67_ASAP7_75t_R

The 78 cells before the hold call came from the setup call, which in this router also mends hold
misses below zero that it finds, with the cells that the setup step may use (77 ``BUFx2`` and one
``BUFx4``, no delay cell). After global route the hold call found 60 endpoints at worst -3.3 ps
and still inserted 674 cells, almost all ``BUFx2`` and ``BUFx4``. Its table shows why: the
worst slack rose from +4.5 to +8.3 ps above the margin, because the router's hold repair also pads
ends that meet the margin narrowly. K1 stopped at global route with 2,256 hold cells.

K2: no padding beyond the margin
--------------------------------

K2 added ``-hold_missed_only`` to the hold call, so that it repairs only the ends below the margin.
After the tree it inserted 884 cells on the same 868 endpoints (962 with the setup call's), and
after global route 97 more, 1,059 in all: 358 ``BUFx2``, 6 ``BUFx4``, 394 ``HB3xp67`` and 301
``HB4xp67``. At global route setup was +55.6 ps and hold +4.3 ps, and the west arm was at 34.3%
against the block's 34.8%. K2 was routed, and a partial sign-off (placement, electrical,
parasitics and slack) passed every slack item even at the provisional margins.

K3: the derived margins and chains by clock leaf
------------------------------------------------

K3 (commit 5b09fff) took the margins that run M1 derived by class: 12 ps on flops and scan
inputs, 6 ps on register file pins, 20 ps on payload inputs and 4 ps on AHB-Lite inputs. The
hold call repairs to the flop and scan margin, and the other classes get theirs for that call
alone, the input classes as a shifted minimum input delay and the register file pins as their
own hold uncertainty. The chains were stitched again after the tree, before any repair::

    Scan chains: wire 14179 um (was 16294 um), 97 links into a later clock (was 880), 11 repeaters removed

Chains 0 to 10 hold 561 or 562 flops on 15 to 27 clock leaves each and chain 11 the 69 ``hclk``
flops. Scan inputs below 10 ps of hold slack fell from 674 to 31 in the restitch's own trial on the
same database. The pin branch check found the pin registers already at the mean arrival, so the
gate stayed on its leaf::

    Pin branch before: pin registers at 146.5 to 152.6 ps against a mean of 151.9 ps (fast, early), hold need 21061.5 ps
    Pin branch: the gate's own net is nearest the mean, nothing moved

The 21 ns of need is the sum over the 706 input paths and the 706 pin-to-payload paths before any
repair, mostly the payload inputs at their 20 ps margin. ``pl_valid`` reaches 93 ends, and none
was below its 20 ps margin at either repair, so no ``hold_valid`` cell was inserted, and the
general hold call was kept off the nets of that fanout::

    pl_valid reaches 93 ends, worst hold slack 20.3 ps against a margin of 20.0 ps
    pl_valid reaches 93 ends, worst hold slack 23.8 ps against a margin of 20.0 ps

The lines are from a repeat of K3 with this report added (commit 3c56a21), which
gave the same final DEF, byte for byte.

.. list-table:: Hold cells by class (``make hold-classes``)
   :header-rows: 1

   * - Database
     - Total
     - Payload
     - Scan
     - Flop to flop
     - Register file
     - AHB-Lite
     - Cell types
   * - release 1.0 flow after the tree (V2)
     - 2,808
     - 1,600
     - 1,078
     - 70
     - 60
     - 0
     - 2,043 ``BUFx2``, 765 ``BUFx4``
   * - release 1.0 flow after global route (V2)
     - 3,730
     - 1,966
     - 1,498
     - 206
     - 60
     - 0
     - 2,486 ``BUFx2``, 1,244 ``BUFx4``
   * - K3 after the tree
     - 868
     - 803
     - 42
     - 3
     - 20
     - 0
     - 147 ``BUFx2``, 25 ``BUFx4``, 376 ``HB3xp67``, 320 ``HB4xp67``
   * - K3 after global route and final
     - 924
     - 808
     - 56
     - 35
     - 23
     - 2
     - 198 ``BUFx2``, 29 ``BUFx4``, 377 ``HB3xp67``, 320 ``HB4xp67``

.. list-table:: Runs
   :header-rows: 1

   * - Figure
     - K1
     - K2
     - K3
   * - Hold cells after the tree
     - 1,582
     - 962
     - 868
   * - Hold cells after global route
     - 2,256
     - 1,059
     - 924
   * - Setup / hold at global route (ps)
     - not read
     - +55.6 / +4.3
     - +21.1 / +6.2
   * - West arm / block density at global route
     - not read
     - 34.3% / 34.8%
     - 34.1% / 34.6%
   * - Setup at the flow's final report (ps)
     - not routed
     - +82.0
     - +56.2

Every delay cell is RVT. The setup calls added 77 and 6 cells in K3, all ``BUFx2`` or
``BUFx4``, and no delay cell appears in their logs. The remaining hold cells sit one to a payload
bit in the pin band and the notch corner (``runs/pin_band_1_2.png``). The sign-off of K3's two
revisions is run H2 in the run table and ``runs/release_1_2.rst``.

K4: trial of the steps that found nothing to do
-----------------------------------------------

Two steps never changed K3's layout: the pin branch check found the pin registers at the mean,
and no end that ``pl_valid`` reaches fell below its margin. ``make flow-step-trial`` (commit
59e718e) runs both, unchanged, on K3's database saved after the tree and before the restitch and
hold repair (``4_1_cts_pre_hold.odb``, read only), with both corners, the func constraints and
the margins of ``flow/config_1_2.mk``. Each case loads the database afresh, sources the step from
``flow/`` as the hook does and checks the result with the timer, with placement parasitics.

For the pin branch, trial buffers in front of the gate's clock pin make the 706 pin registers late
against the mean early arrival of the 6,178 flops of ``clk`` at the fast corner. The trial then
puts the gate on each net up its branch in turn. With two ``BUFx2`` the registers sit 17.4 to
23.5 ps after the mean::

    Gate on trial_late_net4559:  ... pin registers at 172.1 to 178.2 ps (+20.6 ps on average), hold need 65064.9 ps
    Gate on trial_late_net4558:  ... pin registers at 162.3 to 168.5 ps (+12.0 ps on average), hold need 49692.3 ps
    Gate on clknet_leaf_0_clk:   ... pin registers at 146.8 to 152.9 ps (-2.0 ps on average), hold need 23652.1 ps
    Gate on clknet_1_0__f_clk:   ... pin registers at 123.5 to 129.6 ps (-23.9 ps on average), hold need 16584.5 ps
    Pin branch: gate moved from trial_late_net4559 to trial_late_net4558, hold need 65064.9 -> 49692.3 ps
    Pin branch: removed trial_late4559, left without loads
    Trial check FAILED: the step tried trial_late_net4558 (+12.0 ps), and the registers land nearest the mean on clknet_leaf_0_clk (-2.0 ps)

The step kept a move that lowered the need, and removed the buffer whose net it emptied, but it
stopped one buffer short of the net nearest the mean. It aims at the gate's arrival less the
registers' offset and compares that with the arrival at each net's existing load. The registers
are 11.4% of the flops that make up the mean, and the gate's own delay changes with the net it
joins, so one buffer up moved them by only 68 to 88% of the arrival difference. On this branch
the step picked 89.1 ps against the leaf's 73.2 ps for a target of 81.2 ps. Other trial buffers
give:

.. list-table:: Pin branch move on K3's database after the tree (fast corner, early)
   :header-rows: 1

   * - Trial buffers
     - Registers after the mean (ps)
     - Net taken by the step
     - Registers after the step (ps)
     - Hold need before / after (ps)
     - Nearest the mean
   * - one ``BUFx4``
     - 11.5 to 17.6
     - tree leaf
     - -2.2
     - 52,004.5 / 23,306.5
     - taken
   * - two ``BUFx2``
     - 17.4 to 23.5
     - first trial buffer
     - +11.1
     - 65,064.9 / 47,678.0
     - missed (leaf, -2.0)
   * - two ``BUFx4``
     - 25.2 to 31.3
     - tree leaf
     - -2.0
     - 75,528.7 / 23,660.7
     - taken
   * - three ``BUFx2``
     - 26.9 to 33.0
     - first trial buffer
     - +12.0
     - 82,264.3 / 49,692.3
     - missed (leaf, -2.0)

Where the gate went up two buffers, the lower trial buffer stayed behind without loads, because
the step removes only the buffer that fed the gate. On the flow's tree the gate shares its leaf
with seven other loads, so there it removes nothing. The least need lies one net above the leaf,
24 ps before the mean. The step aims at the mean instead, as the plan asks.

To see a revert, a minimum input delay of 140 ps on ``pl_data`` takes the input paths out of the
count and a margin of 40 ps makes the pin-to-payload paths bind. With the same two ``BUFx2`` the
need is 0.0 ps. The step tried the first trial buffer's net, found 1,560.0 ps and put the gate
back on its own net, with both trial buffers in place and the need unchanged. The leaf would
have needed 12,054.7 ps, so the revert is right for every net nearer the mean. This case fails
the nearest-net check for the same reason as the first.

For ``pl_valid`` the trial calls ``repair_valid_hold`` at 45 ps, where 4 of the 93 ends fall
short. The worst of the 83 ends in ``u_sequencer`` is at 49.8 ps and the pin gate's enable at
122.6 ps, so neither needs delay. Each new cell lies in the fanout of ``pl_valid``, drives only
its own end and lies outside the fanin of every sequencer end:

.. list-table:: ``repair_valid_hold`` at 45 ps (fast corner)
   :header-rows: 1

   * - Cell
     - Type
     - End
     - Hold slack before / after (ps)
   * - ``hold_valid4558``
     - ``HB3xp67``
     - ``u_input.row_counter[0]``
     - 35.3 / 62.2
   * - ``hold_valid4559``
     - ``HB3xp67``
     - ``u_input.row_counter[1]``
     - 28.9 / 59.0
   * - ``hold_valid4560``
     - ``HB3xp67``
     - ``u_input.row_counter[3]``
     - 44.1 / 75.4
   * - ``hold_valid4561``
     - ``HB4xp67``
     - ``u_input.stage_valid[0]``
     - 18.3 / 62.8

The worst setup slack at SS from ``pl_valid`` into the sequencer is +81.5 ps before and after
(a change of 0.00 ps), and +234.5 ps into the other ends. Note that the smallest delay cell
gives about 31 ps, so an end 0.9 ps short gets that much.

The check was seen to fail at a margin of 55 ps. The step then put ``HB3xp67`` cells in front
of three sequencer ends (``g_line[8].line_read_address[4]`` at 49.8 ps,
``g_line[7].line_read_address[5]`` at 53.8 ps and ``g_line[6].line_read_address[4]`` at
54.4 ps), and the trial failed on each. The step takes every end's hold slack over all its paths
and does not leave out the sequencer, so it keeps those paths free only while the margin stays
below the sequencer ends' own slack. At the flow's 20 ps that leaves 29.8 ps on this database.

The trial ran on the database after the tree with placement parasitics alone, and nothing was
routed or signed off. This session reads a hold need of 23,306.5 ps on the saved database where
K3's log gave 21,061.5 ps at the same arrivals. The difference lies in the input paths and was
not traced, and every comparison above is made within one session.

Fix and second trial
~~~~~~~~~~~~~~~~~~~~

The pin branch step now puts the gate on each net up its branch in turn, measures where the
registers land, and takes the net nearest the mean, before it compares the hold need. Registers
within 5 ps of the mean, about the spread of one leaf, count as at the mean, and the step then
tries nothing. It removes every buffer up the branch that the move leaves without loads, not
only the first. The ``pl_valid`` step now stops the flow with an error when an end in the
sequencer falls short of the margin, because delay in front of it would sit on the path into the
decode, instead of inserting it. ``make flow-step-trial`` then passes every case::

    Pin branch: gate moved from trial_late_net4559 to clknet_leaf_0_clk, hold need 65064.9 -> 23652.1 ps
    Pin branch: removed trial_late4559, left without loads
    Pin branch: removed trial_late4558, left without loads
    Step's pick: clknet_leaf_0_clk, -2.0 ps from the mean, of 5 nets up the branch
    flow-step-trial: every case passed

In the revert case the step tries the leaf, finds 12,054.7 ps against 0.0 ps and puts the gate
back with both trial buffers in place. At a margin of 55 ps the ``pl_valid`` case now fails on
the step's own error::

    u_sequencer.g_line[6].line_read_address[4]$_SDFF_PP1_/D is 0.6 ps short of its hold margin, and only delay on the path from pl_valid could mend it

On K3's own database the registers sit 2.2 ps before the mean, so the corrected step tries
nothing, and the release 1.2 flow rebuilt with it gives the same final DEF as K3, byte for byte.
A first version of the fix, which tried every net even there, gave the same netlist and timing
but listed the gate's pin in another place of its clock net in the DEF.
