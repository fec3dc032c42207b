=======================
cibch_tx design review
=======================

The plan was reviewed against the requirements before design work, by working concrete cases
through it and recomputing its budgets. Every finding below has a failing case, and its fix is
in the specification. R10 to R12 came from a second reading of the reset and crossing rules.
R13 was found when the testbench run ``test=core_access_reset`` with seed 8 failed with
"ROWCOUNT 0 outside 503 .. 512 around a core reset", and R14 when a testbench run with ``clk``
at 4 ns ended an access with a stale acknowledge. Runs named ``test=...`` are runs of the
top-level testbench, and the other runs are listed in the run table. The status gives the design
as built, and the column before it the test or run that shows it, with its result.

Release 1.1 was reviewed in the same way before its RTL was written, by reading the reset and
crossing rules of the specification and the RTL of the slave and the core control against
clock ratios, late synchronizers, resets of every length and phase, power-up and scan. R1.1-1 to
R1.1-4 came from that reading. R1.1-5 was found when ``test=handshake_sweep`` with
``reset=core`` failed with "ERRINJ write ... ended with ERROR and was carried out" on the first
release 1.1 RTL. The sweeps run with the testbench's late synchronizer model, which adds one
cycle at random to each change that a synchronizer passes.

Release 1.2, a new implementation of the release 1.1 function with hold repaired apart, was
reviewed by reading the flow's settings and stage scripts, the constraints, the run records, the
sign-off rules for port budgets and port skew, and the cell libraries. R1.2-1 to R1.2-4 came from
that reading. The review also corrected the plan's counts, which now name their runs, and its
goals of 1,865 hold buffers and 27,000 placed cells, which did not fit together (28,941 less
1,865 is 27,076), to 1,866 and 27,100.

Release 1.3, the 1.2 GHz speed grade of the release 1.1 function, was reviewed by working the
plan's path classes, port shares, port-skew bar and drop through at 833 ps, with a few facts from
the run records and the register file Liberty. R1.3-1 to R1.3-5 came from that reading. The
plan's count of M6 tracks at the cut into the east arm (some 2,400) was corrected by measurement
to 1,338 over the arm's height (run E). R1.3.1-1 was found when the grade's sign-off bench
failed three runs at 0.833 ns in run V4, and the testbench's own clock was traced.

Release 1.4, spare cells and two late changes made by metal alone, was reviewed before its
scripts were written, by reading the plan's section with the sign-off command's notes on frozen
checks and ECOs, and the release 1.1 RTL of the core control, the output stage and the sequencer,
against the flow's scripts and run records. R1.4-1 to R1.4-4 came from that reading. The plan's
estimates of about 66 clusters and about three spares for the fix were corrected by measurement
to 73 clusters (run N1) and 11 spares (run N2).

Release 1.5, the rectangular derivative, was reviewed before its scripts were written, by reading
the plan's section with the measured figures of the L implementation (macro outlines, channel
widths, bank lengths, areas, densities, the pin band's overflow, routing pitches, pin counts and
budgets), by arithmetic only. R1.5-1 to R1.5-4 came from that reading. The plan's 6.6 um row band
and 5,440 um2 of register files with halos were corrected by derivation to 6.912 um and 5,318 um2.

Release 1.5.2 added testbench runs for the handshake's surviving mutants, written from the
specification. R1.5.2-1 was found when two directed cases of the new handshake run failed on the
release 1.1 and 1.4 RTL, and it was first seen in a scratch simulation of the sequences that the
proofs of run Q2 pointed to. R1.5.2-2 and R1.5.2-3 came from writing the random handshake run and the directed cases.

Release 1.6, the handshake fix by late changes, was read twice apart from its design. The plan
was read against the requirements, and R1.6-1 to R1.6-4 came from that reading. The proposed
handshake table was then worked through with the specification alone, reset case by reset case
and edge by edge, with any clock ratio and any synchronizer late. R1.6-5 to R1.6-7 came from that
reading. The table's form had
been found by the search of run F2 with the testbench and the property check, and both were run
on the patched RTL while the review ran (run F3).

The joint reset, which mends R1.6-5, changes the plan's rule that every flop has a synchronous
reset or none, and it was reviewed as a change of the architecture. Its forced state and its
release were worked through against the specification's handshake table and reset cases, with
any clock ratio and a release at an edge of either clock, and its scan, timing and layout
consequences were read against the requirements and the ECO method of release 1.6. R1.6-8 to
R1.6-11 came from that reading. The property check and the four-state checks were run on each
form while the review ran, and the testbench on the forms that passed them, which found R1.6-12
(run M4).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - HOLD is set and ``hresetn`` is low for 10 cycles with the bus idle. The register bank's
       clock gate opens only on writes, so the HOLD flop sees no edge and ``pl_ready`` stays low
       after the reset. Likewise a row counter at 137 behind the input gate survives a core
       reset and the period marker lands on the 120th row after it.
     - serious
     - A clock gate whose flops have a synchronous reset ORs its domain's reset into its
       enable. Gates whose flops have no reset may leave it out (R13).
     - ``test=fabric_reset``, ``test=first_access`` and ``test=period`` pass, and the four-state
       start-up check passes on the RTL and on both final netlists (run F4). The sign-off's
       mutant that inverts the reset term of the payload register's gate survives the
       testbench, and is proved equivalent, because that register is read only after a valid
       row (run Q3)
     - fixed in the design
   * - R2
     - Zeroing a line until it has been written d times is four rows late. Writes trail reads by
       four cycles, so with no gaps rows 28 to 31 would read L1.1 as zero while the sent rows
       were encoded with its data. A gap of four cycles before row d hides the fault.
     - serious
     - A line reads zero while the row's index, from a saturating count of rows accepted since
       the core reset, is below d. The RTL keeps the count as a row number and a first-period
       flag.
     - ``test=zeroing`` (600 gapless rows across the wraps at 256 and 512, every syndrome
       checked) and ``test=gaps`` (gaps of 1, 3 and 4 cycles at row d) pass (run F4)
     - fixed in the design
   * - R3
     - With ``hresetn`` behind a two-flop synchronizer, a write started in the cycle after
       ``hresetn`` rises is answered OKAY while the slave is still in reset, and is lost.
     - serious
     - ``hresetn`` is deasserted synchronously to ``hclk`` as AMBA defines it and is used
       directly as the synchronous reset, timed as an AHB input.
     - ``test=first_access`` (writes in the first two cycles after the reset, read back) passes
       (run F4)
     - fixed in the design
   * - R4
     - ``rst_n`` falls while an ERRINJ write waits for its acknowledge and stays low for 1 us.
       The bus stalls for about 400 cycles, and after the reset the core carries out the old
       request. A hold synchronizer with core reset reads 0 for two cycles, so two words are
       accepted while HOLD is set.
     - serious
     - The fabric ends a waiting access with ERROR when it sees the core reset flag, drops its
       request and starts no other until the acknowledge is low. The core takes a request only
       after seeing it low. Synchronizers of fabric settings take no core reset.
     - ``test=core_access_reset`` (reset 0 to 10 ns after the address phase, held 1 us) and
       ``test=core_reset`` (a ``rst_n`` pulse with HOLD set) pass (run F4)
     - fixed in the design
   * - R5
     - The M1 and M2 followpins run horizontally like M8, so joined only to M8 straps most rails
       get no via and float. The power grid check fails on both nets.
     - serious
     - The rails join vertical M9 straps by via stacks at every crossing, each M9 strap is a
       supply pin of the block, and the macros' M4 stripes join M9 by M4-to-M9 stacks.
     - the floorplan-stage power grid check (clean since run R1) and the sign-off grid check
       pass. The drop at the two 64x64 register files (4.40% and 4.96% in run F1) was fixed in
       run F2 with four-cut stacks and added straps over the files, and the sign-off drop check
       passes on both revisions (run F4)
     - fixed in the design
   * - R6
     - A line's registers and 64-to-31 reduction (about 190 um2) in a 12 um channel beside a
       33.6 um macro fill it to 94% to 171%. Channels wide enough for 60% density need 131.5 um
       of the east arm's 117.8 um.
     - serious
     - Channels hold only read registers. Reductions, zero gates and write registers sit in a
       band at each bank's mouth. Channels are sized from cell area and mouth crossings.
     - the floorplan script's check that each bank fits its edge passes, and the placement
       figures of runs P2 and R1 (channels 29% to 50% full, no global-route overflow at the
       mouths)
     - fixed in the design
   * - R7
     - With the payload reductions (about 10,900 XORs) beside the pin registers, the 3,870 um2 of
       west arm above the strip is 52% to 57% full against a 35% average, at the 708-pin edge.
     - serious
     - Each lane's payload reduction sits beside its combiner and runs from that lane's E1
       payload register. The west arm keeps the pin and E1 registers. The global placement sees
       a partial blockage of 60% over the payload pin band along the strip's top edge, where
       the pin density and the overflow were highest.
     - run W2: the west arm is placed at 31.8% against a block average of 33.5% and the pin
       band at 26.7% (37.9%, 33.4% and 41.6% before, run W0). After the global route 32
       gcells at the arm's east end and the notch corner overflow, 30 of them by one track,
       and the detailed route closes them all. Both revisions on this placement pass sign-off
       with 0 router violations (run F4)
     - fixed in the design
   * - R8
     - A placement blockage alone leaves the strip free for routing, so lane 1 payload wires can
       cross it and end up in the framer's area after the ECO. A scan pin between 0.35 H and
       0.45 H on the outer west edge would have to move.
     - minor
     - Routing blockages over the strip on every signal layer but M5, payload pins on M5, and
       no other port on the outer west edge below 0.45 H.
     - the strip net list check passes on the base (the 708 payload nets and no other signal
       net) and the notch check on the framer-growth revision (no wire of the block in the new
       notch), run F4
     - fixed in the design
   * - R9
     - The platform's register file model has other pins than the LEF and ORs each write into
       the old word, so from an unknown start a bit written 0 stays unknown.
     - minor
     - The project's own 1R1W model with the LEF's pins, a registered read, overwrite under
       ``wen_in`` and ``wmask_in``, and unknown initial contents.
     - ``test=workload`` (four-state, no unknown on ``row_data`` after reset) and
       ``test=zeroing`` pass, and the four-state start-up check passes (run F4)
     - fixed in the design
   * - R10
     - A core reset of 2 ns (``clk`` edges 0.3 and 1.3 ns) falls between ``hclk`` edges 0 and
       2.5 ns while an ERRINJ write waits. If the core reset flag clears with the reset, the
       fabric never sees it, and at 2.3 ns the core takes the old request.
     - serious
     - The flag stays set until the fabric has returned it and the synchronized request is low,
       so the access ends with ERROR within the bound.
     - ``test=core_access_reset`` passes (run F4)
     - fixed in the design
   * - R11
     - A fabric reset drops the request while the core's synchronizer still shows it. If the
       held position has a reset, or loads while the core may still capture it, the core
       inverts bit 0 or a bit of a mixed position.
     - minor
     - Held data has no reset and loads only at the edge that raises a request, while the
       request and the synchronized acknowledge are low. The acknowledge synchronizer takes no
       fabric reset, and a settle count holds requests back for 4 cycles after a fabric reset.
     - ``test=fabric_reset`` and ``test=errinj`` pass (run F4)
     - fixed in the design
   * - R12
     - ``pl_ready`` cleared by the core reset itself is still 1 at the first reset edge, so a
       word is accepted into a pin register that is being reset and never produces a row.
     - serious
     - ``pl_ready`` is computed from the second stage of the three-stage reset synchronizer,
       so it is low at the first reset edge and rises at the last one.
     - ``test=core_reset`` passes (run F4)
     - fixed in the design
   * - R13
     - A core reset follows the edge at which the core took a ROWCOUNT read. The snapshot's
       clock gate, enabled by the reset, loads the cleared count, and the fabric, which may
       already have seen the acknowledge, returns 0 with OKAY.
     - serious
     - The snapshot's clock gate has no reset term. The snapshot flops have no reset, so the
       gate needs none.
     - ``test=core_access_reset`` (seed 8) passes (run F4)
     - fixed in the design
   * - R14
     - ``clk`` runs at 4 ns against ``hclk`` at 2.5 ns. A one-cycle fabric reset lands in the
       cycle after a core-bound request rises. The core takes the request after the reset has
       dropped it, and the fabric first samples its acknowledge after the settle count of 4
       cycles has run out. The acknowledge ends the ROWCOUNT read or ERRINJ write that starts in
       the first cycle after the reset, so the read returns an old snapshot and the write's
       insertion is lost.
     - minor (outside the specified clocks)
     - None in this revision, because the RTL is frozen and the specified clocks run ``clk``
       2.5 times as fast as ``hclk``. The handshake is correct for ``clk`` periods up to the
       specification's limit (section Core-bound handshake), which the integration notes carry.
       A later revision sizes the count from the slowest ``clk``, more than 1 + 4 Tclk / Thclk
       cycles.
     - ``test=fabric_reset_sweep`` at 1.5 ns (seed 13) passes on release 1.0 (run F4) and fails
       at 4 ns. In release 1.1 the fabric reset flag replaces the settle count, and
       ``test=handshake_sweep`` with ``reset=fabric`` passes at eight clock pairs from
       ``clk`` 1 to 10 ns against ``hclk`` 2.5 and 10 ns (run H1), and fails on the release
       1.0 RTL at 4 ns against 2.5 ns. The testbench does not catch three mutants of the fabric
       flag (its fall without the acknowledge term, its return without the acknowledge or the
       request term), which the proofs of run Q2 show different from the RTL. The cases
       ``fabric_reset_after_take``, ``fabric_reset_late_acknowledge`` and
       ``core_then_fabric_reset_late_request`` of the handshake run reach their sequences at
       fixed clock periods, where each only ends an access one ``hclk`` cycle sooner, inside its
       bound, so they stay in ``signoff/pending`` as misses (run T3)
     - release 1.0 (both revisions): open, outside its specified clocks. Release 1.1: fixed in
       the design
   * - R1.1-1
     - ``clk`` runs at 10 ns against ``hclk`` at 2.5 ns. A first core reset's flag has just
       fallen while the core's synchronized return is still 1, and the fabric raises an ERRINJ
       request. A one-edge core reset sets the flag again, and the old return clears it at the
       next edge. The fabric then sees the flag, ends the write with ERROR and drops the
       request, but the core's synchronizer still shows the request and the core inverts the
       bit.
     - serious
     - The core flag rises only while its synchronized return is 0. A core reset that finds the
       return high is recorded and sets the flag once the return has fallen, and the core takes
       no request while a reset is recorded.
     - ``test=handshake_sweep`` with ``reset=core`` sweeps a second one-edge core reset across
       the fall of the first flag's return at eight clock pairs, 10 ns against 2.5 ns among them,
       and passes (run H1). The testbench does not catch the core flag's fall without its
       request term or without its recorded-reset term, which the proofs of run Q2 show
       different from the RTL. The case ``recorded_core_reset_late_request`` of the handshake
       run reaches the first at fixed clock periods, where it only changes the free outcome of
       a write right after a core reset, and the second differs only from a power-up state that
       the RTL matches from other power-up states, so both stay in ``signoff/pending`` as
       misses (run T3)
     - release 1.0 (both revisions): open. Release 1.1: fixed in the design
   * - R1.1-2
     - ``clk`` runs at 1 ns against ``hclk`` at 2.5 ns. A one-edge core reset sets the flag just
       after an ERRINJ address phase. The fabric's synchronized flag, which is also the return,
       rises at the same ``hclk`` edge as the request. The core's return synchronizer resolves a
       cycle before its request synchronizer, so the core clears the flag with the request
       still reading 0 and takes the request a cycle later, after the fabric has ended the write
       with ERROR. ERR_PENDING reads 1 after an ERROR response. Both 1.0 revisions are affected
       at the specified clocks.
     - serious
     - The fabric returns the core flag from a flop of its own, which loads the synchronized
       flag AND NOT the request, so the return rises at least one ``hclk`` cycle after the
       request has fallen.
     - ``test=handshake_sweep`` with ``reset=core`` at ``clk`` 1 ns against ``hclk`` 2.5 ns with the
       late synchronizer model passes (run H1). On the release 1.0 RTL the sweep fails first on
       R1.1-5 and stops after 20 failures, so R1.1-2 was not shown there on its own. The
       testbench does not catch the return without its request term. Run Q2 shows that mutant
       taking a request after the write ended with ERROR, this very case, within 19 ``clk`` and
       20 ``hclk`` edges, but only with irregular clock edges. At 1 ns against 2.5 ns the case
       ``core_reset_during_wait_then_one_edge`` of the handshake run reaches its sequence, where
       the mutant only ends the next write with ERROR instead of OKAY right after a core reset,
       an order that the interface leaves free, so it stays in ``signoff/pending`` as a miss
       (run T3)
     - release 1.0 (both revisions): open. Release 1.1: fixed in the design
   * - R1.1-3
     - In four-state simulation of the netlist both resets start low and ``hresetn`` rises after
       10 ``hclk`` cycles, before the core reset has reached the acknowledge. The fabric reset
       flag takes an unknown value that only its return loop reads, so it stays unknown, and the
       first ROWCOUNT read drives ``hreadyout`` unknown. Simulation of the RTL hides it.
     - minor
     - The specification and the integration notes give the shortest power-up reset, both
       resets low together for 7 ``clk`` plus 3 ``hclk`` cycles, and the core flag return is
       cleared by the fabric reset so that the core flag loop is defined too. The testbench and
       the four-state check keep to that length.
     - the four-state check of the RTL and of both release 1.1 netlists with that reset, at the
       eight clock pairs of the sweeps, reading ROWCOUNT first, passes (run V2). With a reset of
       1 ``clk`` plus 7 ``hclk`` cycles at 10 ns against 2.5 ns it fails on the base netlist,
       with ``hreadyout`` and ``hresp`` unknown from 34 ns
     - fixed in the specification
   * - R1.1-4
     - At ``clk`` 10 ns a plain ROWCOUNT read takes 12 to 17 ``hclk`` cycles, against the 5 to 7
       that the interface gave, so a sweep at slow ``clk`` fails the testbench's length check.
     - minor
     - The specification gives every core-bound access length and each wait after a reset as a
       bound in ``hclk`` and ``clk`` periods, derived with every synchronizer one cycle late,
       with the counts at six clock pairs.
     - every core-bound access of both sweeps is checked against its bound at eight clock pairs,
       and the sweeps pass (run H1)
     - fixed in the specification
   * - R1.1-5
     - ``clk`` runs at 1 ns against ``hclk`` at 10 ns. The core takes an ERRINJ request, raises
       the acknowledge and sends the next row with the bit inverted, and a one-edge core reset
       follows a cycle later. The reset clears the acknowledge before the fabric's synchronizer
       has sampled it, the fabric sees the core flag and ends the write with ERROR, although the
       core has carried it out. The same happens at 1.5 ns against 2.5 ns with a late
       acknowledge synchronizer. Both 1.0 revisions are affected.
     - serious
     - The acknowledge takes no core reset. A core reset that finds it high is recorded, and the
       core flag rises only after the fabric has seen the acknowledge, ended the access with
       OKAY and dropped the request, and the core has dropped the acknowledge.
     - ``test=handshake_sweep`` with ``reset=core``, with one-edge resets right after the core
       takes a write, passes (run H1). The same sweep on the release 1.0 RTL fails with "ended
       with ERROR and was carried out" at 1 ns against 2.5 ns
     - release 1.0 (both revisions): open. Release 1.1: fixed in the design
   * - R1.2-1
     - The flow's hold margin is derived from the base alone, about 2 ps (flow +10 ps against
       sign-off +8.4 ps in run V2). The framer-growth ECO adds, moves and resizes nothing, yet
       it costs the payload inputs hold: 9.0 ps on ``pl_data[370]`` in run F4 and up to 15.9 ps on
       ``pl_data[306]`` in run V2, from a shorter port net, a rerouted clock leaf and the hold
       buffer's load. A bit left within that of zero on the base fails hold at FF in the
       framer-growth revision, and the ECO has no step that repairs it.
     - serious
     - The payload inputs' margin is the base's largest difference between the flow's and
       sign-off's hold slack plus the largest loss that the ECO causes on a payload bit, 20 ps
       (run M1). The ECO may repair hold on the payload nets that it reroutes, within its 15%
       limit. It needed none in release 1.2.
     - payload inputs at +14.0 ps worst on the 1.2 base and +10.8 ps on its framer growth at
       sign-off, where the ECO took up to 9.7 ps (``pl_data[330]``); both revisions signed off
       (run H2)
     - fixed in the flow
   * - R1.2-2
     - The stock stages repair setup and hold in one call after the tree and after global route,
       and the clock tree hook made the same call, so one don't-use list serves placement repair,
       setup repair and hold repair. Freeing ``HB*xp67`` would let setup repair and design repair
       use them, and barring them leaves hold to ``BUFx2`` and ``BUFx4``. ``HB1xp67`` is no
       delay cell (17.9 ps at FF against 14.4 ps for ``BUFx2``).
     - serious
     - The release 1.2 hooks repair setup and hold in separate calls, with the stock combined
       repair skipped, and free ``HB3xp67`` and ``HB4xp67`` in RVT and LVT for the hold call
       alone. The router's setup call also mends hold misses below zero that it meets, with the
       cells that setup may use.
     - run K1, the short trial on the placed design: the hold call picked 462 ``HB3xp67`` and 271
       ``HB4xp67``. The 1.2 base carries 377 and 320 of 924 hold cells, and the setup calls' 83
       are ``BUFx2`` and ``BUFx4`` (run K3)
     - fixed in the flow
   * - R1.2-3
     - A new implementation is a new placement. The layouts of this outline signed off at
       +95.6, +44.6, +72.0, +58.6 and +93.4 ps, and in two of them the worst path runs from
       ``u_sequencer.read_row`` into the parity lanes' partial registers, which carry no hold
       buffer and which release 1.2 does not touch. A goal of +93.5 ps would fail on the
       placement draw with nothing wrong in the change.
     - serious
     - Setup slack is held to the specification's target and reported beside release 1.1's with
       its worst path. The goal is on the paths from ``pl_valid``, which must carry no hold
       delay into the sequencer.
     - 1.2 base +69.8 ps (``u_input.payload[242]`` into ``g_lane[0].u_parity.payload_partial[5]``),
       framer growth +55.5 ps, against +93.5 and +100.0 ps in release 1.1; no hold cell on a
       path from ``pl_valid`` into the sequencer, worst +93.1 ps there (run H2)
     - fixed in the plan
   * - R1.2-4
     - The plan put the payload pin registers 13 to 34 ps after the mean arrival of the ``clk``
       flops at FF, and held that moving their gated branch up the tree only moves the hold need
       one stage inward. ``pl_data[370]`` needs 8.3 ps of delay without its hold buffer, and the
       payload registers it feeds are clocked earlier than it, with 41 to 46 ps of clock to
       output against at most 17 ps of derate, 8 ps of uncertainty and 7 ps of hold time.
     - serious
     - After the tree the flow compares the pin registers' clock arrival at FF with the flops'
       mean, moves their clock gate to the net up its branch nearest the mean, and keeps the
       move only if the input paths and the pin-to-payload paths need less hold delay together.
       The sign-off data of run V2 put the pin registers at -0.8 to +3.8 ps from the mean (run
       M1), and the flow found them 2.2 ps before it after the tree, so the gate stayed on its
       leaf.
     - pin registers at -4.1 to +1.6 ps from the mean at FF on the 1.2 base, payload inputs at
       +14.0 ps and pin-to-payload paths at +13.2 ps worst (+12.1 ps in release 1.1), port skew
       10.5 ps (runs K3 and H2). With the registers made 17 to 24 ps late on a saved database
       the step moves the gate back to the net nearest the mean, and reverts a move that raises
       the need (run K4)
     - fixed in the flow, no move needed
   * - R1.3-1
     - Release 1.2's worst path, payload register to a lane's payload partial, had +69.8 ps at
       1.0 GHz and -97.2 ps at 833 ps (-111.5 ps after the framer growth, run G1). The plan put the
       E1 payload registers beside the pin registers, so E1 to E2 carries about eight XOR levels
       and the wire to the lane's reduction, while pin register to E1 has most of its period
       unused.
     - serious
     - Each lane's E1 payload registers are placed at the input end of its payload reduction,
       timed before any cell is swapped to a faster threshold. Tried as a placement step (runs B1
       and B2): in the grade's netlist, synthesized at 833 ps, the E1-to-E2 paths carry 4 to 9 ps
       of wire delay, and the move cost the payload class 61.6 ps at placement and 11.8 ps at the
       end. The grade's flow leaves it out, and the class closes by synthesis and repair at 833 ps.
     - payload class of the grade's base +41.6 ps at sign-off, worst path 12 cells with 701.8 ps of
       cell and 4.4 ps of wire delay (runs E and H3); the move stays as ``make r13-trial-e1``
     - fixed in the flow, move rejected by trial
   * - R1.3-2
     - The framer-growth ECO took 14.3 ps from the worst setup path in release 1.2 through
       rerouted nets and clock leaves, with no cell moved. A grade base that closes at 0 ps
       yields a grown revision at about -14 ps, and sizing inside the ECO cannot win that back
       across a reduction tree.
     - serious
     - A grade base is accepted only when the ECO, run on it as a trial, meets 833 ps.
     - ECO trial on run C: +53.0 ps; on run E: +39.1 ps, the base's own worst path (the count of
       rows sent, untouched by the ECO), the payload class 41.6 to 40.5 ps, no cell moved or
       resized (runs C and E)
     - fixed in the flow
   * - R1.3-3
     - The bar for registers on port paths is the larger of 5% of the period and 30 ps, 41.7 ps
       at 833 ps. A register 42 to 50 ps from the mean passed at 1.0 GHz and fails at the grade.
     - moderate
     - The plan states the 41.7 ps bar, and the pin registers, row registers and ``pl_ready``'s
       register are checked against it by the sign-off's clocks check at every corner.
     - run A failed it at 47.1 ps (15 of 1,582 port registers, the sequencer's read addresses,
       late behind a repair that spent its rounds on the flow's ``scan_en`` paths); after those paths
       left the flow the ECO trial on C gave 30.5 ps and run E 29.9 ps (runs A, C, E and H3)
     - fixed in the flow
   * - R1.3-4
     - Cutting a payload partial after five XOR levels turns 31 stage registers per lane into
       about 186, and an equivalence check that pairs registers, and the ECO's logic equivalence
       to the frozen RTL, then fail.
     - moderate
     - The placement and implementation fixes come first, and an RTL change needs a path report
       as its reason, as a patch on a copy that is then the reference RTL of both grade
       revisions.
     - no class needed an RTL change, so the grade implements the release 1.1 RTL unchanged and
       its final netlists are proven against it (equivalence check of runs H3)
     - no change needed
   * - R1.3-5
     - The plan put the repeaters of the E3-to-E4 run on M5 and M7, which are vertical in ASAP7,
       while the long legs run east to west on M4 and M6, whose tracks the grid's stacks thin.
     - moderate
     - East-west legs on M4 and M6, and the M6 tracks left at the cut into the east arm, after
       the grid's stacks, counted against the nets that cross it.
     - at the notch's east edge the worst strap column leaves 1,235 of 1,338 M6 tracks against
       837 eastward nets, 490 M6 segments cross it (37%), and the row register's class keeps
       +174.9 ps (run E, ``make east-cut``)
     - fixed in the plan, no layer rule needed
   * - R1.3.1-1
     - ``test=fabric_reset`` with seed 5 at ``+period_ns=0.833`` ends with "BENCH FAIL at
       412.831 ns: pl_ready 0, expected 1 (hold 0)". The testbench builds each ``clk`` half
       period from delays rounded to 1 ps, so its clock runs at 0.834 ns while its edge count
       assumes 0.833 ns, and after about 400 ns a HOLD change just before an edge is counted
       after it. ``test=first_access`` seed 6 and ``test=ahb`` seed 7 fail the same way, and
       gate-level simulation, coverage and mutants fail with them.
     - serious (testbench; the grade cannot be signed off)
     - Every ``clk`` edge is placed from the clock's origin and rounded once to the nearest
       1 ps step, the edge count takes half a step, and a check ends a run with BENCH FAIL when
       an edge lies more than 0.5 ps from the time the edge count gives it.
     - the twelve runs, gate-level simulation, coverage and mutants pass at 0.833 ns, sixteen
       seeds of ``test=fabric_reset`` pass at 0.833 and 1.001 ns, every result at 1.0 ns and
       the locked pairs is unchanged, and ``make bench-clock-probe`` fails the old generator
       (run T1)
     - fixed in the testbench
   * - R1.4-1
     - The spares are created after global placement, so the placement stitch lists the flops
       of release 1.1 and no spare ``SDFHx1``. The floorplan check counts every scan flop of the
       placed DEF against the chained flops and fails. The release 1.2 restitch after the tree
       takes every scan flop clocked by ``clk`` and would stitch each spare in, but with its SE
       on the tie, so in shift it loads 0 and every core chain shifts a constant after its first
       spare.
     - serious
     - The spare flops have SE on ``scan_en`` and only D tied low, and the spare stage inserts
       each into a core chain by location (at most eight to a chain) and rewrites the chain list.
     - the floorplan check (6,320 of 6,320 flops chained), the scan shift simulation through all
       twelve chains on the final netlist and the spare check (73 of 73 spare flops on core
       chains with SE on ``scan_en``) pass on the spare-cell base (run N1)
     - fixed in the design
   * - R1.4-2
     - A one-line channel is open about 6 um between its halos and 33.6 um deep, and no phase of a
       15 um grid falls in every channel. A read register at the north end of a missed channel is
       at least 33 um from the nearest cluster below the bank.
     - moderate
     - Each channel gets clusters of its own. One in the far half, as first planned, still left
       cells 21.1 um away on the spare-cell base, so each channel holds two, one in each half,
       73 clusters in all.
     - the spare check's largest distance, 13.74 um, on both spare-cell revisions and both
       metal-only ones, and 21.03 um with one channel cluster taken out (run N1)
     - fixed in the design
   * - R1.4-3
     - The framer-growth ECO's router destroyed the wires of 708 nets and touched 783, one a
       pin register bank's clock leaf whose capture clock moved 3.3 ps, more than the base's
       worst hold slack. The same router beside the row band would move neighbours and clock
       leaves on M6 and M7, which the planned frozen layers do not hold.
     - moderate
     - The changed nets are routed on M2 to M5 in a session of their own, read from the DEF, with
       every other net held as special wiring, and spliced into the edited DEF. A net that loses
       a pin and has wiring above M5 is cut back to its remaining pins. The frozen layers are
       M1, V5, M6, V6, M7, V7, M8, V8 and M9, and a goal holds the rerouted nets to those that the
       fix connects.
     - the frozen check of both metal-only revisions passes every layer from V5 up, the base
       layers, placement, clock tree, pins and outline, with 26 nets rerouted, the 26 that the
       fix lists; the project's wiring comparison finds only those nets changed, on M2 to M5 and
       V1 to V4 (run N2). The frozen check's M1 item fails, see ``signoff/pending``.
     - fixed in the design
   * - R1.4-4
     - The database refuses a connection change on a pin of a dont_touch instance, so the ECO's
       first move of a spare input from its tie net stops.
     - minor
     - The ECO lifts dont_touch on each spare that it takes, and on the tie net for the moment of
       the disconnection, and sets it again after, and its change list names them.
     - the ECO's log shows the refusal (ODB-0369) on each spare taken, then dont_touch lifted and
       set again on all 11 (run N2)
     - fixed in the ECO

   * - R1.5-1
     - At 17,370 um2 and W/H 1.2 the band between the banks would be about 49.8 x 122.4 um and hold
       about 3,000 um2 of the lanes' logic, 49% placed and about 10 pins/um2 before repair,
       against the 10.8 pins/um2 at which the L's pin band overflowed after repair. The 38%
       average counted the channels' 1,980 um2, which hold only about 250 um2 of read registers.
     - serious
     - The die is sized by region density: the floor outside the channels is budgeted at 41.6%
       placed, and W/H 1.1 gives the band 117.2 x 56.1 um. The outline was fixed from the cells of
       the derivative's routed trial at 139.158 x 126.360 um (17,584 um2). Each region's density
       and pin density are reported after placement and after the global route.
     - the region reports of the trials (runs P1 to P13) and of the final layout (run R1): the
       band 37.6% placed and 8.11 pins/um2 after the global route, with no gcell of the band over
       its tracks at either stage; the final global route leaves 24 gcell edges over their
       adjusted capacity, all within their tracks, and the detailed route 0 violations. The band
       ends 0.5 points denser than the block (``signoff/pending``).
     - fixed in the design; the band's density against the block is open
   * - R1.5-2
     - 515 um2 of pin and E1 payload registers in a band 68.7 x 15 um is 50% before any hold
       buffer, where the L's band held them at 41.6% and reached 51.8% after repair with two
       overflowing gcells.
     - serious
     - The pin registers stand in the whole west column, 15 um deep over the block's height, by a
       placement region for the global placement. The E1 registers stand at their lanes'
       reductions, which kept the workload's power under its goal (run P12). The partial blockage
       is not needed.
     - the west column's density after the global route, 20.86% against the block's 38.76%
       (run R1); 37.94% against 38.87% with the E1 registers in the column too (run P10)
     - fixed in the design
   * - R1.5-3
     - 50% of 17,400 um2 leaves 4,580 um2 for cells, 15 um2 above release 1.4's 4,565 um2, while
       the cell-area goal allows 4,651.7 um2. The outline was to be sized from the first placed
       area, before the tree, hold repair and setup repair add cells.
     - moderate
     - The die's bound is 17,800 um2, and the outline was sized from the routed trial's cells
       with spares and taps (4,736.3 um2, run P9). Utilization is reported on the routed layout.
     - the die area goal (17,584 um2 against 17,800) and the routed layout's utilization, 50.33%
       of the die with 4,731.0 um2 of cells, spares and taps and 4,119.8 um2 of macros (run R1)
     - fixed in the design
   * - R1.5-4
     - A 15 um channel is 12 um open and 33.6 um deep. A cluster at its mouth reaches the walls only
       9 um deep, and the wall points (0, 9 um deep) and (12, 33.6 um deep) are 36.6 um apart,
       more than twice 15 um.
     - moderate
     - Each channel holds two clusters on its centre line, a quarter of its depth from either end.
       The rectangle also needs a row of clusters at its north and south edges and six clusters
       for the rows beside the shorter 64x64 files, 73 in all.
     - the spare check's largest distance, 13.61 um placed and 13.72 um routed, and 28.94 um with
       the far cluster of the L1.2 and L1.3 channel taken out (run R1)
     - fixed in the design

   * - R1.5.2-1
     - ``clk`` runs at 10 ns against ``hclk`` at 2.5 ns. A one-edge core reset follows the
       power-up reset closely, and a three-cycle fabric reset clears the core flag's return. The
       fabric then raises the return again from its synchronized copy of the old flag, which has
       not yet shown the flag's fall. The core reset finds the return low for one edge and sets
       a new flag, and the stale return clears it at the next edge. The fabric sees the short
       flag, ends a waiting ERRINJ write with ERROR and drops the request, but the core, its flag
       down again, has taken the request, and the next row carries the inversion. The same
       happens at 3 ns against 2.5 ns after three short core resets and two fabric resets.
     - serious
     - None in this release. The RTL stays as released, and the fix comes as a late change of
       its own. The return must not rise again after a fabric reset from a synchronized flag
       that predates the reset.
     - the cases ``core_reset_near_fabric_reset_slow_clk`` and ``reset_storm_slow_clk`` of the
       handshake run fail on the release 1.1 and 1.4 RTL with "row 0 carries an inversion ...
       which ended with ERROR" (run T3), and ``signoff/pending`` lists the failure
     - open in every revision from release 1.1

   * - R1.5.2-2
     - The interface gave an ERRINJ write above 767 three cycles, one wait state and the two
       ERROR cycles, and a core-bound access whose address phase falls while STATUS.CORE_RESET
       reads 1 an ERROR from the address phase, and left open which holds for a write that is
       both.
     - minor
     - The interface gives such a write the two ERROR cycles from the address phase, with no
       wait state.
     - ``test=handshake_random`` writes ERRINJ above 767 at random points against core resets
       and accepts two cycles only where the flag may read 1, and passes on the release 1.1 and
       1.4 RTL (run T3)
     - fixed in the specification

   * - R1.5.2-3
     - The interface ended a core-bound access with OKAY if the core took the request before the
       reset and with ERROR otherwise, and gave no outcome for a request that the core takes at
       the first edge at which it is in reset, which the take rule of the specification allows.
     - minor
     - The interface gives that case either outcome, whichever of the acknowledge and the flag
       the fabric sees first, with no effect in the core, because the reset drops what the
       request set.
     - the cases ``take_then_core_reset*`` of the handshake run place a one-edge core reset one
       to three edges after the take, where the response must be OKAY, and pass on the release
       1.1 and 1.4 RTL; a take at the first reset edge itself has no case (run T3)
     - fixed in the specification

   * - R1.6-1
     - The plan's first property, that an access that ends with ERROR is never taken, forbids a
       request that the core takes at a core reset's first edge, which the specification lets
       end with ERROR and no effect, so the check would return that trace on the release 1.1
       RTL instead of R1.5.2-1's, and no correct fix could pass it.
     - serious
     - The properties are worded by effect: a take whose effect a core reset drops at or after
       it counts as no effect, and a take at a reset's first edge has none.
     - ``make handshake-safety-released`` fails the release 1.1 and 1.4 RTL with a take after an
       ERROR end and no core reset between (run F1), and the fixed RTL is proved (run F3)
     - fixed in the check

   * - R1.6-2
     - No routed database is committed, so a metal-only ECO runs on a rebuild of its start, and
       a rebuild that differs by one cell a site away would pass every other check.
     - serious
     - Each metal-only start has a committed digest of its cells and its wiring on every layer,
       taken from a build with V9's figures, and the ECO stops on a start that differs.
     - ``make metal-start-digest`` passes all five starts, and its probe with one spare moved by
       a site fails and names the spare (run L1); each metal-only ECO runs the check of its start
       first, and the three starts rebuilt for it passed (run F5)
     - fixed

   * - R1.6-3
     - The fix rewrites lines that the six listed mutants change, and a mutant that only the
       property check kills would still survive the sign-off's mutant check.
     - moderate
     - The handshake mutants are generated again on both fixed RTL versions and judged by the
       testbench and the property check, and a counterexample that kills a mutant the testbench
       misses becomes a bench case of the fix's own patch.
     - ``make handshake-mutants-fix``, ``handshake-mutants-fix-metal`` and
       ``handshake-safety-mutants`` (runs F3 and F4); three cases of the fix catch two of the
       three, one of them only with the late synchronizer model, and the third differs only from
       power-up states that no bench can set; the sign-off's mutant check passes on both fixed
       functions (run F5)
     - open

   * - R1.6-4
     - A new register on an existing clock leaf slows every flop on that leaf, and release 1.4
       measured 3.3 ps from one rerouted leaf against +2.5 ps of hold.
     - moderate
     - The functional ECOs route the touched nets with every other net held, join new registers
       to leaves with hold to spare, and time every path on each touched clock net at both
       corners before and after. The fix found has no new register.
     - the functional ECOs added five gates and no register, touched no clock net, and needed
       no hold buffer; the handshake registers' paths at both corners, before and after, lost at
       most 4.5 ps of hold, to 37.5 ps, and 96 ps of setup, to more than 1 ns on ``hclk`` (run
       F5, ``runs/fix_eco_1_6.rst``)
     - fixed in the design

   * - R1.6-5
     - Every flop starts unknown and both resets are held for the specified time. A fabric reset
       reads the fabric flag and its synchronized return to decide whether it is absorbed, and
       nothing forces either, so the flag, its return at the core, the core flag return and the
       core flag stay unknown through any reset length. At the first core-bound access
       ``hresp``, ``hreadyout`` and ``hrdata`` go unknown and stay unknown in four-state
       simulation of the netlist.
     - serious
     - The joint reset: while the core reset is on and an ``hclk`` edge has seen ``hresetn`` low,
       the 18 registers of both flag loops and of the request and acknowledge crossings are
       forced asynchronously to the state that a long reset of both domains leaves. No form
       within the synchronous rule was found (runs M1 to M3, 205 forms), and forms that forced
       fewer registers failed the property check (run M4).
     - ``make handshake-four-state-part`` passes 32 of 32 cases on both functions and 0 of 32 on
       the fix without the joint reset; the property check proves both functions (run M4); the
       twelve four-state runs pass on the fixed synthesis and on each of the seven release 1.6
       netlists, each with a core-bound OKAY (run F7), where they failed 12 of 12 (run F6)
     - fixed in the design

   * - R1.6-6
     - ``clk`` at 1 ns against ``hclk`` at 2.5 ns, a one-edge core reset at 0.3 ns and a one-edge
       fabric reset at 5.0 ns, with late synchronizers: the core flag return stays low until the
       fabric flag falls at 17.5 ns, so the core flag falls at 23.3 ns, past the stated latest
       fall of 16.8 ns. The ERROR window after power-up grows in the same way.
     - moderate
     - The specification gives the flag's fall 5 Thclk + 9 Tclk after the last edge of a fabric
       reset that raised the fabric flag, and the power-up ERROR window 9 Thclk + 9 Tclk after
       both resets end. The access lengths, the STATUS guarantee and the 10 Thclk + 3 Tclk bound
       stay.
     - the locked testbench passes on both fixed RTL versions (run F3)
     - fixed in the specification

   * - R1.6-7
     - The fabric flag falls at edge h, and a one-edge fabric reset comes at h + Thclk while its
       synchronized return is still 1. No flag rises and the core flag return is not cleared,
       against several passages that say every fabric reset raises the flag and clears the
       return.
     - minor
     - The specification and the interface describe the absorbed reset.
     - the case "Fabric reset while the last fabric flag's return is still up" of the
       specification; no bench case of its own yet
     - fixed in the specification

   * - R1.6-8
     - The joint reset is the AND of two registers of different clocks. A core reset that begins
       at the instant that a fabric reset's registered copy ends can give a runt pulse, which may
       force some of the 18 registers and not others.
     - moderate
     - None in the design: each input changes once per edge of its clock, so the pulse needs the
       two edges within a gate delay, and no register of the block can filter it without a clock
       of its own. A forced subset leaves a state that no rule reaches.
     - not covered; the property check forces all 18 registers together
     - open

   * - R1.6-9
     - The flop with an asynchronous set and clear has no scan input, and a force during scan
       shift would overwrite the chain.
     - serious
     - Each of the 18 flops takes its chain through an AO22 at its data input on the old flop's
       scan enable, and ``scan_en`` holds the joint reset off.
     - ``make verif-scan`` shifts every chain of the seven release 1.6 layouts with both resets
       held low, and fails a netlist whose multiplexer takes ``scan_en`` uninverted (run F7)
     - fixed in the design

   * - R1.6-10
     - The joint reset crosses both ways between ``clk`` and ``hclk`` into asynchronous pins, a
       reset-domain crossing that the sign-off's crossing check does not judge.
     - moderate
     - Each register is forced to the value that its own domain's reset rules hold in the forced
       state, so a release at an edge of either clock changes no register's input and needs no
       synchronizer. The crossing is listed with that reason. The recovery paths are timed under
       the block's ``clk`` to ``hclk`` bounds, and the removal paths inside each domain are held
       by the ECO's hold buffers.
     - the property check, which lets the force begin and end between any two edges (run M4);
       the timing of every release 1.6 layout (run F7)
     - fixed in the design

   * - R1.6-11
     - The spares hold no flop with an asynchronous set and clear, so the three spare-cell
       revisions can no longer take release 1.6 by metal alone.
     - moderate
     - They take the functional ECO of the other revisions from the same starts, which changes
       the base layers of each, and their records name the cell that the spares lacked.
     - run F7, ``runs/fix_eco_1_6.rst``
     - fixed in the plan

   * - R1.6-12
     - A first form cleared every synchronizer of the loops, so after a fabric reset inside a
       core reset STATUS.CORE_RESET read 0 for up to three ``hclk`` cycles while the core flag
       stood, and both flags' round trips started about eight ``hclk`` cycles later than the
       locked testbench's steered cases expect.
     - serious
     - The force takes the state of a long reset of both domains, in which the fabric sees the
       core flag and the fabric flag is already returned.
     - the locked testbench and the handshake sweeps pass on both functions (run M4)
     - fixed in the design

The review found these parts sound: the code parameters (three distinct cosets of ten, 737
information bits), line depths against delays with no read and write collision, the 256-row
period, the four-row loop at two and three stages, the payload-to-row latency, the macro count
and area, the early macro clock against the macro hold time, the I/O budgets, the pin counts on
each edge, the 1 GHz budget at the slow corner, the scan chain lengths, and the ECO's
utilization.

The changes made while the RTL and the first layout were built were reviewed in the same way
and found sound:

* three parity stages, with payload to row in 4 cycles and one cycle to spare in the flop-line
  loop, counted as in section Parity loop of the specification and by the latency check,
* flop lines written straight from the combined row, without a write register,
* zeroing applied to each old group's 31-bit partial instead of its 64-bit read data,
* the saturating count kept as a reduction-stage row number and a first-period flag,
* no reset term in the clock gates of the row register, the error-insertion position and the
  ROWCOUNT snapshot,
* the settle count of 4 ``hclk`` cycles after a fabric reset, for ``clk`` periods within the
  limit of R14,
* macro address and enable registers without reset, whose one stale write during a core reset
  zeroing covers, and a single macro's read enable that follows ``pl_ready``, which could be
  held at 1 (the sign-off's surviving mutant of L1.1's read enable is proved equivalent on every
  RTL version, run Q1),
* a power grid without M8 straps, because horizontal M8 straps broke the rails' via stacks or
  the V8 spacing.
