=========================================================
Property check of the core-bound handshake (F1 to F4)
=========================================================

Review row R1.5.2-1 showed that every revision from release 1.1 can carry out an ERRINJ write
that ended with ERROR. Release 1.6 is to fix the handshake by late changes, and the fix must be
proved correct for any order of the edges of ``clk`` and ``hclk``, for resets of either domain
that begin and end at any edge of their clock, and for synchronizers that resolve any change
one edge late. Run F1 built the property check that decides this and ran it on the released
RTL. Run F2 searched for a fix with it and with the testbench, and found one form that passes
both on both RTL versions. Run F3 is that form as the release 1.6 patch of the handshake, with its
mutants. It fails the four-state check of its netlist (review row R1.6-5), and no revision has
been built with it yet.

The check
=========

``formal/handshake_safety/`` holds the check. ``handshake_part.sv`` wires the reset
synchronizer, ``u_control`` and ``u_ahb`` as the top does, with ``scan_en`` at 0 and the rows
(``row_loaded``, ``period_start``) free. ``safety_check.v`` drives the bus and states the
properties, and ``run_check.py`` runs the prover (SymbiYosys, property directed reachability in
ABC) and decides the verdict. The model is flattened onto one global step at which either clock
may rise, so any order of edges, any ratio, drift, and a clock that stops or changes its period
are all covered. ``rst_n`` and ``hresetn`` are free after the power-up reset of the interface
(7 ``clk`` edges after the third ``hclk`` edge and 3 ``hclk`` edges after the seventh ``clk``
edge), and every synchronizer uses the late model of the earlier proofs
(``formal/handshake/sync_late.sv``), which may hold any change out of the first stage for one
more edge. Every register starts at a free value.

The bus master issues only legal core-bound transfers: ERRINJ writes of position 5 and ROWCOUNT
reads, NONSEQ or IDLE at every edge with ``hreadyout`` at 1, the address phase held while it is
0. An access is open from the edge that raises its request to the edge that ends its data phase.
A fabric reset abandons an access, which then has no end, and its request may still be taken. The
effect of an access is its take, which sets the pending insertion or takes the ROWCOUNT snapshot
and which the check sees as the rise of the acknowledge, and a core reset that begins at or after
the take drops the effect.

.. list-table::
   :header-rows: 1

   * - Property
     - Fails when
   * - ``taken_after_error``
     - the core takes a request after an access ended with ERROR, with no raise and no core
       reset since that end
   * - ``taken_without_request``
     - the core takes a request while no access is open
   * - ``okay_not_once``
     - an access ends with OKAY without exactly one take since its raise
   * - ``error_with_effect``
     - an access ends with ERROR while the effect of a take since its raise is live
   * - ``access_ends``
     - an access waits 40 rounds while no reset is held, a round being a step by which both
       clocks have had an edge

A take at the first edge of a core reset has no effect, and neither take property counts it.
The bound of the last property is far above the longest wait that the specification allows, 12
Thclk + 13 Tclk after a fabric reset, so it stands for deadlock freedom.

The model leaves out scan (``scan_en`` at 0), the datapath and the rows' contents, the held
position's value, reads and writes of the other registers, ERRINJ writes above 767, the clock
gates' glitch behaviour (their latch is modelled at the clock edge), and metastability beyond
one late edge. It checks the handshake's order, not the access lengths, which the testbench
checks at fixed periods.

A verdict other than a proof fails ``--expect pass``, and ``--expect take-after-error`` passes
only on a counterexample to ``taken_after_error``, which it checks alone so that the prover
returns that kind. ``--property NAME`` checks one property alone in the same way. ``safety_check.v`` also has three trial restrictions,
``POWER_UP_ROUNDS`` (a longer power-up reset), ``MIN_FABRIC_RESET`` (a fabric reset held for a
number of edges of each clock) and ``RESET_LIMIT`` (a bounded number of resets after power-up).
No make target of the release sets them. They only measure how far a candidate falls short.

F1: the released RTL
====================

``make handshake-safety-released`` failed both RTL versions as required, in seconds each. The
run of this record, in the working build of the commit that adds it, printed::

    PASS build/handshake/src/rtl: FAIL, taken_after_error fails at step 58, 8.1 s
    PASS build/metal/src/rtl: FAIL, taken_after_error fails at step 63, 5.9 s

The traces are in ``handshake_safety/`` beside this record, as written by that run, with a
table of the handshake's registers per step made by ``formal/handshake_safety/trace_table.py``.
Both show R1.5.2-1's order. A fabric reset clears the core flag's return while the fabric still
sees an old flag that the core has dropped, the return rises again from that copy, a new core
flag that a core reset raised during the gap falls on it, the fabric sees the short flag and
ends its waiting access with ERROR, and the core takes the request at a later edge with no core
reset in between. The prover picks another trace of the same kind in each run, so the step
numbers vary between runs.

Checked alone, with the longer power-up reset of the trials (``--define POWER_UP_ROUNDS=12
--property okay_not_once``), the release 1.1 RTL also fails ``okay_not_once`` (step 84, 9.8 s,
trace ``release_1_1_okay_not_once`` beside this record). In that trace a fabric reset abandons an ERRINJ write whose request the core
still takes two edges later. The fabric reset flag falls at the first edge after the reset on a
fabric flag return left high by the previous reset, so the core never sees it, and the fabric
raises the next request while its synchronized acknowledge is still low. The acknowledge of the
abandoned request then arrives and ends the new access with OKAY, and the new request is never
taken. The fabric reset flag is therefore a second defect of the released handshake, of the same
kind as R1.5.2-1: a reset that raises a flag while the other side's return of the previous flag
is still in a synchronizer.

F2: the search for a fix
========================

Each candidate changes only ``u_ahb`` and ``u_control`` of the release 1.1 RTL, and its patch,
against ``build/handshake/src`` from ``make handshake-src``, is in ``handshake_safety/candidates/``
beside this record. Each was judged by the locked testbench (the 14 runs of ``make
handshake-bench``, with the two cases of R1.5.2-1) and by the property check with every
property, both at the specified power-up reset and with the longer one of the trials (``make
handshake-safety HANDSHAKE_SAFETY_RTL=...``, with ``--define POWER_UP_ROUNDS=12`` for the
second). The bench runs in four-state simulation of the RTL. One candidate passes both, the last
of the table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Candidate
     - Change
     - Testbench
     - Property check (specified, longer power-up)
   * - ``return_gated_by_fabric_flag``
     - the return stays low while the fabric flag is up, the core flag does not fall while the
       core sees it, the fabric flag return holds once raised
     - 1 of 14 fails, core_reset_near_fabric_reset_slow_clk
     - ``error_with_effect``, ``error_with_effect``
   * - ``flag_forced_without_return_reset``
     - no fabric reset on the return, and a core reset sets the flag whatever the return reads
       while the core sees the fabric flag
     - 1 of 14 fails, the same case
     - ``taken_after_error``, ``okay_not_once``
   * - ``return_without_reset``
     - no fabric reset on the return
     - 10 of 14 stall, the flag loop stays unknown
     - ``error_with_effect``, ``okay_not_once``
   * - ``reset_pending_flag_low``
     - a new ``hclk`` register holds a fabric reset until the fabric flag can rise on a low
       return, and the flag is low during the reset
     - 1 of 14 fails, an access after a fabric reset takes 20 cycles against 17
     - ``taken_without_request``, ``error_with_effect``
   * - ``reset_pending_refresh``
     - as above with the flag high during the reset and dropped once after it while the
       return is high
     - 4 of 14 fail on access lengths
     - ``taken_after_error``, ``okay_not_once``
   * - ``reset_pending_flag_kept``
     - as above with the flag kept through the reset
     - 10 of 14 fail, accesses end with ERROR
     - ``okay_not_once``, ``access_ends``
   * - ``core_flag_dropped_for_fabric_flag``
     - the fabric flag falls only with the core flag seen low, and the core drops its flag while
       it sees the fabric flag
     - 2 of 14 fail, ERROR after STATUS read 0
     - ``error_with_effect``, ``taken_after_error``
   * - ``return_cleared_after_fabric_return``
     - the fabric reset lowers the return only once the core has returned the fabric flag
     - 1 of 14 fails, fabric_reset_after_take
     - ``taken_after_error``, ``error_with_effect``
   * - ``fabric_flag_held_for_stale_return``
     - a fabric reset that finds the fabric flag low and its return high neither raises the flag
       nor clears the return, and the return stays low while the fabric flag is up
     - passes
     - proved in 52 s, proved in 97 s

The property results in the table are those of the check at the commit that adds run F3, whose
deadlock bound counts each access from its own start. An earlier version let the count run over
back-to-back accesses, and it had failed the last candidate on ``access_ends`` alone. The last
candidate also passes on the release 1.4 RTL (proved in 52 s and 97 s), since the slave is the
same in both.

Every other form breaks on the same pair of facts. Each flag loop needs a value that a reset
forces, or it stays unknown from power-up in four-state simulation, and so does the RTL bench. A
forced value is an edge that the other domain did not cause, and the synchronizers can still
show the other domain an older value of the same loop. The released RTL forces the fabric flag
high (its return can then be stale, and the flag short) and the core flag's return low
(R1.5.2-1). Moving the forced value elsewhere moves the stale copy with it, and the forms that
make either handshake wait for a whole exchange lengthen the accesses after a fabric reset past
the bounds that the locked testbench holds. The last form keeps both forced values and skips
them in the one phase where they do harm, when the last fabric flag has fallen and its return is
still up.

F3: the fix
===========

``eco/handshake_1_6/rtl.patch`` is the last form of F2, written again with a named term
(``reset_absorbed``) and applied after the release 1.1 patches (``make fix-src``) and after the
release 1.4 patches (``make fix-metal-src``). It changes only ``u_ahb``: two flop inputs and one
term, no register, port or other crossing. The run of this record is the working build of the
commit that adds it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - release 1.1 with the fix
     - release 1.4 with the fix
   * - locked testbench (``make fix-bench``, ``fix-metal-bench``)
     - 14 of 14 runs pass, the two cases of R1.5.2-1 among them
     - 18 of 18 runs pass
   * - property check (``make handshake-safety-fix``)
     - proved, 49.2 s
     - proved, 54.3 s
   * - equivalence of the synthesized netlist (``make fix-equivalence``, ``fix-metal-equivalence``)
     - equivalent
     - equivalent
   * - four-state check of the RTL (handshake bench, eight clock pairs)
     - passes
     - not run
   * - four-state check of the synthesized netlist (the same)
     - fails in 8 of 8 simulations, STATUS reads unknown
     - not run

The four-state failure is review row R1.6-5. The absorbed reset reads the fabric flag and its
synchronized return, which nothing forces at power-up, so in a gate-level simulation from an
unknown state the flag loops stay unknown at any reset length. The RTL simulation resolves the
``if`` on an unknown condition to its else branch and so passes. The form that the review
proposed, the core holding its fabric flag return at 0 in a core reset, fails the property check
(``error_with_effect``), because the return then rises again from a stale copy after the core
reset, the fault of R1.5.2-1 moved to the other loop. The row stays open.

Mutants
-------

``scripts/handshake_mutants.py --fix`` keeps the 34 mutants of the handshake change whose lines
the fix leaves, takes the core flag return's four mutants on its new line, and adds seven of the
fix's own lines, 42 in all (``make handshake-mutants-fix``, ``handshake-mutants-fix-metal``).
``formal/handshake_safety/mutants.py`` runs the property check on each (``make
handshake-safety-mutants``, 42 checks of 34 to 104 s on each version). Both RTL versions give the
same verdicts, 30 killed and 12 passing. The run of this record printed "proved equal" where the
script now prints "passes".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - Testbench
     - Property check
   * - 33 mutants
     - caught
     - 27 killed, and 6 pass (``core flag: lost reset``, ``core flag rise: acknowledge term
       stuck``, ``acknowledge: cleared by a core reset``, ``recorded reset: never cleared``,
       ``recorded reset: flag term stuck``, ``core flag return: request term inverted``), which
       break timing or order rules that the check leaves to the testbench
   * - ``fabric flag fall: acknowledge term stuck``, ``fabric flag return: request term stuck``,
       ``fabric flag return: acknowledge term stuck``, ``core flag return: request term stuck``,
       ``core flag fall: request term stuck``, ``core flag fall: recorded term stuck``
     - missed
     - passes
   * - ``core flag return: lost reset``
     - missed
     - killed, ``taken_after_error``
   * - ``core flag return: fabric flag term stuck``
     - missed
     - killed, ``error_with_effect``
   * - ``absorbed reset: return may rise``
     - missed
     - killed, ``taken_after_error``

The six that both miss are the six listed misses of release 1.5.2 on their lines of the fixed
RTL, and the property check shows that none breaks a guarantee. The three that only the property
check kills need cases in a bench patch of the fix's own, written from the specification by an
engineer other than the author of the patch, with irregular clock edges where the trace needs
them (review row R1.6-3). That patch is not written yet, so the sign-off's mutant check would
see them survive.

F4: bench cases of the fix
==========================

Run F3 left three mutants of the fix that the property check kills and every testbench run
passes. Their traces start from a free state, at irregular edges of both clocks, with many
resets of either domain, so they cannot be replayed as they are. The cases below were written
from the specification, with the traces as hints of the order to reach. To find that order at
fixed periods, the property check was run in a scratch copy with the clocks tied to fixed
periods counted in prover steps. For the second and third cases the copy also allowed ERRINJ
writes only, no two rising edges in one step and the longer power-up reset of the trials, and
for the third every synchronizer resolved on time. Each counterexample was read as a
case line (resets at the edges where the trace holds them, and each late synchronizer of the
trace as a late order) and cut down to the fewest resets and orders with which the mutant still
breaks a guarantee and the fixed RTL of both functions still passes. The scratch copy and its
scripts were not kept.

The bench patch of the fix (``eco/handshake_1_6/bench.patch``) adds one thing. A late order that
ends in ``:optional`` may find no change to hold, where a plain order fails the case. The second
case needs a late rise of the fabric's copy of the core flag that only the faulty handshake
makes, and the fixed RTL never raises that copy there. Every other order is checked as before,
and the locked runs do not use the new form.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 16

   * - Case (``tests/cases/handshake_1_6_cases.txt``)
     - Clocks
     - What it reaches
     - Catches
   * - ``fabric_reset_clears_return_slow_clk``
     - 10 ns, 2.5 ns
     - A one-edge fabric reset during a core reset must clear the core flag return. Short
       resets of both domains follow, with the core's return synchronizer late twice, and a
       write waits while the core enters reset again.
     - ``core flag return: lost reset``
   * - ``fabric_reset_return_held_clk15``
     - 1.5 ns, 2.5 ns
     - A four-edge fabric reset at the end of a power-up core reset, then a one-edge and a
       five-edge core reset, and a write in the second, with the fabric's flag synchronizer
       late at the address phase. The return must stay low while the fabric reset flag is up.
     - ``core flag return: fabric flag term stuck``
   * - ``fabric_resets_around_core_reset_clk15``
     - 1.5 ns, 2.5 ns
     - One-edge fabric resets during a long core reset, at its end and between two short core
       resets, and a write right after the last, with every synchronizer on time.
     - ``core flag return: fabric flag term stuck``

On the mutants the write of each case ends with ERROR and is carried out::

    row 0 carries an inversion at bit 102 (lane 0 group 1 bit 38, payload) of
      fabric_reset_clears_return_slow_clk: ERRINJ write 102, address phase 369.25 ns, which ended with ERROR
    fabric_reset_return_held_clk15: ERRINJ write 100, address phase 178.00 ns ended with ERROR at 190.50 ns
      and was carried out, on the row loaded at 188.25 ns
    fabric_resets_around_core_reset_clk15: ERRINJ write 101, address phase 185.50 ns ended with ERROR at
      195.50 ns and was carried out, on the row loaded at 192.75 ns

The fixed RTL ends the same writes with ERROR after 18, 2 and 6 cycles and carries out none.
``make fix-bench`` passes 15 of 15 runs and ``make fix-metal-bench`` 19 of 19, the new run with
the three cases among them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mutants of the fixed RTL (``make handshake-mutants-fix``, ``handshake-mutants-fix-metal``)
     - 1.1 before
     - 1.1 after
     - 1.4 before
     - 1.4 after
   * - caught by the testbench
     - 33
     - 35
     - 33
     - 35
   * - missed, killed by the property check
     - 3
     - 1
     - 3
     - 1
   * - missed, passing the property check (the six listed misses of release 1.5.2)
     - 6
     - 6
     - 6
     - 6

Before is run F3. After is this run at the commit that adds this section, where the new run
catches 32 and 30 mutants alone. Both scripts exit with status 1, because the fixed RTL has no
listed misses yet, so all seven misses print as survivors.

The third mutant, ``absorbed reset: return may rise``, has no case. The property check on it,
in the same scratch copy, gives these verdicts for ``taken_after_error``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Restriction
     - Verdict
   * - fixed periods, shortest power-up reset, ratios of the ``clk`` period to the ``hclk``
       period 4:1, 6:5, 4:5, 3:5, 2:5, 1:1, 1:4, 1:10
     - passes at each
   * - fixed periods with one stop of ``hclk`` (4:1, 6:5, 2:5, 3:5, 1:1) or of ``clk`` (4:1,
       2:5)
     - passes at each
   * - free edges, power-up reset one round longer
     - fails, step 43
   * - free edges, power-up reset three rounds longer
     - passes
   * - free edges, power-up reset twelve rounds longer, all five properties
     - passes

A free start state, the shortest power-up reset and irregular edges are all needed. Every state
that the handshake reaches after a longer power-up reset passes, resets of either domain
included, so no sequence of resets and accesses from the bench's start can show the mutant. It
differs only from power-up states that the bench cannot set, as ``core flag fall: recorded term
stuck`` does, and it is a candidate for a listed miss on the same grounds. It stays a survivor
in ``signoff/pending`` until it is listed.

Commands, in the working build of the commit that adds this section::

    make fix-bench fix-metal-bench
    make handshake-mutants-fix
    make handshake-mutants-fix-metal

Not checked
-----------

* The first two cases need a late synchronizer. Without the late model, as in the sign-off's
  mutant check and in gate-level simulation, the orders are not placed and neither catches its
  mutant. The third catches ``core flag return: fabric flag term stuck`` without the model (seen
  in the simulator with the model left out), but no case catches ``core flag return: lost
  reset`` there. In the scratch copy with every synchronizer on time, the check passes that
  mutant at 4:1 and 6:5 with the shortest power-up reset and at 3:5 with a power-up reset
  four rounds longer, so it may need a late synchronizer at fixed periods.
* The sign-off's bench check was not run with the new run. The patched testbench passes a lint
  in Verilator, and no case was run there.
* The scratch restrictions of the property check prove nothing about the fixed RTL, and the
  verdicts on the third mutant rest on ratios and stops that were tried, not on all of them.
