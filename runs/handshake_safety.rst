=====================================================
Property check of the core-bound handshake (F1, F2)
=====================================================

Review row R1.5.2-1 showed that every revision from release 1.1 can carry out an ERRINJ write
that ended with ERROR. Release 1.6 is to fix the handshake by late changes, and the fix must be
proved correct for any order of the edges of ``clk`` and ``hclk``, for resets of either domain
that begin and end at any edge of their clock, and for synchronizers that resolve any change
one edge late. Run F1 built the property check that decides this and ran it on the released
RTL. Run F2 searched for a fix with it and with the testbench. No form of the fix was found that
passes both, so release 1.6 is not built, and the check's verdict on a fixed RTL is still
missing.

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
effect of an access is its take, which sets the pending insertion or takes the ROWCOUNT snapshot,
and a core reset that begins at or after the take drops the effect.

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
second). The bench runs in four-state simulation of the RTL. No candidate passes both.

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
     - ``taken_after_error``, ``taken_after_error``
   * - ``flag_forced_without_return_reset``
     - no fabric reset on the return, and a core reset sets the flag whatever the return reads
       while the core sees the fabric flag
     - 1 of 14 fails, the same case
     - ``taken_after_error``, ``taken_after_error``
   * - ``return_without_reset``
     - no fabric reset on the return
     - 10 of 14 stall, the flag loop stays unknown
     - ``taken_after_error``, ``okay_not_once``
   * - ``reset_pending_flag_low``
     - a new ``hclk`` register holds a fabric reset until the fabric flag can rise on a low
       return, and the flag is low during the reset
     - 1 of 14 fails, an access after a fabric reset takes 20 cycles against 17
     - ``taken_after_error``, ``taken_after_error``
   * - ``reset_pending_refresh``
     - as above with the flag high during the reset and dropped once after it while the
       return is high
     - 4 of 14 fail on access lengths
     - ``error_with_effect``, ``okay_not_once``
   * - ``reset_pending_flag_kept``
     - as above with the flag kept through the reset
     - 10 of 14 fail, accesses end with ERROR
     - ``taken_after_error``, not decided in 25 minutes
   * - ``core_flag_dropped_for_fabric_flag``
     - the fabric flag falls only with the core flag seen low, and the core drops its flag while
       it sees the fabric flag
     - 2 of 14 fail, ERROR after STATUS read 0
     - ``error_with_effect``, ``error_with_effect``
   * - ``return_cleared_after_fabric_return``
     - the fabric reset lowers the return only once the core has returned the fabric flag
     - 1 of 14 fails, fabric_reset_after_take
     - ``error_with_effect``, ``taken_after_error``
   * - ``fabric_flag_held_for_stale_return``
     - a fabric reset that finds the fabric flag low and its return high neither raises the flag
       nor clears the return, and the return stays low while the fabric flag is up
     - passes
     - ``access_ends``, ``access_ends``

The last candidate passes the testbench, but it leaves a request waiting 40 rounds with no reset
held, and its synthesized netlist fails the four-state check at the shortest power-up reset
(``make verif-four-state`` with the handshake bench and the eight clock pairs: STATUS reads
return unknown data in every simulation), because a fabric reset that keeps the flag low leaves
the fabric flag loop without a forced value.

Every form breaks on the same pair of facts. Each flag loop needs a value that a reset forces,
or it stays unknown from power-up in four-state simulation, and so do the RTL bench and the
netlist checks. A forced value is an edge that the other domain did not cause, and the
synchronizers can still show the other domain an older value of the same loop. The released
RTL forces the fabric flag high (its return can then be stale, and the flag short) and the core
flag's return low (R1.5.2-1). Moving the forced value elsewhere moves the stale copy with it,
and the forms that make either handshake wait for a whole exchange lengthen the accesses after
a fabric reset past the bounds that the locked testbench holds. A fix therefore needs a new way
for each domain to tell a return of its current flag from a return of an earlier one, and none
was found in this run.
