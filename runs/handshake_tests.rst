====================================================
Testbench runs for the handshake mutants (T3)
====================================================

Run Q2 showed six mutants of the release 1.1 handshake change different from the RTL, and the
testbench let each of them pass. Release 1.5.2 adds testbench runs aimed at the sequences of their
traces. The RTL, both RTL patches, the constraints and every layout script are unchanged. The new
bench code is in ``eco/handshake/bench.patch``, so that every revision from release 1.1 has it,
and ``eco/metal_fix/bench.patch`` keeps only the release 1.4 changes. It was written from the
interface and the specification by engineers who had not read the RTL patches, and who were
given the port sequences below only as hints of what to reach.

Run T3 is the runs of this record in the working build of commit ``10c2306``, whose bench and
cases are those of this release: ``make handshake-mutants``, ``handshake-mutants-1-4``,
``metal-mutants``, ``handshake-rtl-traces``, ``signoff-function-handshake``,
``signoff-function-1200`` and ``signoff-passing-cases``, and the sign-off's bench check of
``cibch_tx_1_4_metal``. The release run V9 repeats all of them but the last from a clean clone.

Bench changes
-------------

* The late synchronizer model can be steered. A test may order one change of a named
  synchronizer (``u_control.u_request_sync``, for example) to be held one edge late, at a given
  edge or at the first such change after one, while every other synchronizer resolves on time.
  The random mode of the earlier runs (``+late_percent``) draws exactly as before. A case fails
  if its order never holds a change. Where the model is absent, as in the sign-off's mutant
  check and in gate-level simulation, orders are not placed and the case runs with on-time
  synchronizers, which the specification allows.
* ``tests/cases/handshake_cases.txt`` holds 34 directed cases, one a line, each with its clock
  pair, phase, resets in operation, late orders, transfers and required outcomes, and a comment
  on what it fixes and why.
* The two sweeps of ``test=handshake_sweep`` are one run, ``+reset=both``, which then runs the
  cases (``+cases=``). ``+reset=fabric``, ``+reset=core`` and ``+reset=none`` remain, and
  ``+case=NAME`` runs one case alone. The sign-off allows twelve runs a bench, and the freed
  slot takes the new random run.
* ``test=handshake_random`` runs 120 episodes at random clock pairs of the pairs file and random
  phases. It mixes core, fabric and full resets (full ones from 7 Tclk + 3 Thclk up to twice
  that), most placed around a core-bound access and some a few edges after the previous reset,
  with ERRINJ writes in and out of range, ROWCOUNT, STATUS and ERRINJ reads, STATUS reads in the
  first access after a reset, random and steered late synchronizers, and rows all the time.
* Every access is judged by the specification: an access that ends with ERROR has no effect,
  an ERRINJ write that ends with OKAY lands exactly once in the row that the revision's rule
  gives, unless a later write or a core reset drops it, the response and end bound of an access
  cut by a core reset, the STATUS guarantee after 8 Thclk + 5 Tclk, every access length bound,
  and a write cut by a fabric reset lands at most once.

Each new check was seen to fail on a bad case line, a missing file or an unknown case name, and
on a case whose late order names a synchronizer that does not exist.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off bench, twelve runs in the sign-off's simulator
     - Release 1.1 (``design_handshake.json``)
     - Grade (``design_1200.json``, 0.833 ns)
     - Release 1.4 (``design_metal.json``)
   * - merged sweep and cases, and the random run
     - 3.9 and 0.8 s
     - 6.7 and 1.3 s
     - 15.0 and 2.6 s
   * - the two sweeps they replace
     - 1.3 and 2.2 s
     - 1.7 and 4.2 s
     - 8.8 and 5.0 s
   * - all twelve runs, against 40 s
     - 7.2 s
     - 10.2 s
     - 22.0 s

The times were taken one run at a time on a loaded machine, before the twelve cases
``take_then_core_reset*`` were added. In the project's simulator those cases lengthen the merged
run from 5.5 to 5.7 s on release 1.1 and from 13.8 to 16.7 s on release 1.4.

Sequences of the six mutants
----------------------------

Each trace of run Q2 was read for the sequence at the ports that separates the mutant from the
RTL, and the sequence was moved to fixed clock periods, with at most one late synchronizer, in a
scratch simulation of the ports. The mutants were then searched for a legal sequence that breaks
a stated guarantee, in a scratch model of the handshake (about 120,000 random sequences at the
locked pairs and others for the fabric side) and in scratch reset storms (about 25 runs of 500
to 800 trials at 19 fixed clock pairs for the core side). None was found, so each mutant stays a
listed miss. The searches are not proofs, and the scratch benches and models were not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 24 30 24

   * - Mutant
     - Cases
     - Difference at fixed periods
     - Freedom that allows it
   * - fabric flag return: acknowledge term stuck
     - ``fabric_reset_after_take`` and four variants, 2.5/2.5 and 4.0/2.5 ns
     - the write after a fabric reset ends in 15 instead of 16 cycles (bound 25)
     - access length, interface section Transfers
   * - fabric flag return: request term stuck
     - ``core_then_fabric_reset_late_request`` and four variants, 2.5/2.5 ns
     - with the request's fall late at the core, the ROWCOUNT read ends in 7 instead of 8 cycles
     - access length
   * - fabric flag fall: acknowledge term stuck
     - ``fabric_reset_late_acknowledge`` and three variants, 1.0/10 and 1.5/2.5 ns
     - with the acknowledge's fall late at the fabric, the next write ends in 9 instead of 10
       cycles (bound 13)
     - access length, with any synchronizer a cycle late
   * - core flag return: request term stuck
     - ``core_reset_during_wait_then_one_edge``, 1.0/2.5 ns
     - a write right after a one-edge core reset ends with ERROR where the RTL ends it with OKAY
       and carries it out
     - the free order right after a core reset, interface section Core-bound accesses
   * - core flag fall: request term stuck
     - ``recorded_core_reset_late_request`` and ``recorded_core_reset_on_time``, 3.0/2.5 ns
     - with the request's fall late at the core, a write right after a recorded core reset ends
       with OKAY and is carried out where the RTL refuses it
     - the free order right after a core reset
   * - core flag fall: recorded term stuck
     - none
     - differs only from a power-up state with the core flag and a recorded reset both 1, after
       the shortest power-up reset, where a STATUS read in the first access returns
       CORE_RESET 0; the RTL gives the same ports from other power-up states
     - STATUS shows every flag only 8 Thclk + 5 Tclk after the core's last reset edge

The Q2 traces of the two core flag mutants break a stated guarantee, but only with irregular
clock edges. Whether a fixed pair of periods allows those traces is still open. The power-up
case has no test, because no run can set the flops without reset, and a STATUS value of 0 there
is allowed.

Cases that fail on the RTL itself
---------------------------------

While the sequences were moved to fixed periods, the scratch simulation found the RTL itself
carrying out an ERRINJ write that had ended with ERROR, with no mutant. Two of those sequences
are the last cases of the file, and both fail on the release 1.1 and the release 1.4 RTL, in
both simulators, with and without the late model (review row R1.5.2-1). The RTL is unchanged in
this release, and ``signoff/pending`` lists the failure for every revision from release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Sequence
     - First failure, alone (``+reset=none +case=NAME``)
   * - ``core_reset_near_fabric_reset_slow_clk``
     - ``clk`` 10 ns against ``hclk`` 2.5 ns, a one-edge core reset close after the power-up
       reset, a three-cycle fabric reset, an ERRINJ write
     - at 381.001 ns, "row 0 carries an inversion at bit 5 ... ERRINJ write 5, address phase
       321.98 ns, which ended with ERROR"
   * - ``reset_storm_slow_clk``
     - 3.0 ns against 2.5 ns, three short core resets and two fabric resets, an ERRINJ write
     - at 315.001 ns, "row 0 carries an inversion at bit 101 ... ERRINJ write 101, address phase
       296.25 ns, which ended with ERROR"

A fabric reset clears the core flag's return, and the fabric raises the return again from its
synchronized copy of an old flag that has already fallen. A new core reset finds the return low
for one edge and sets its flag, and the stale return clears the flag at the next edge. The fabric
sees the short flag and ends the waiting write with ERROR, while the core, its flag down again,
takes the request. This breaks "An access that ends with ERROR has no effect in the core"
(specification, section Core-bound handshake).

``make handshake-rtl-traces`` runs each case alone on both RTL versions with a waveform and
keeps the ports, the reset synchronizer, the flags, the request, the acknowledge, the
synchronizers' outputs and the pending insertion. The copies are in ``runs/handshake_tests/``
(``CASE_release_1_1.vcd.gz`` and ``CASE_release_1_4.vcd.gz``).

Caught mutants
--------------

``make handshake-mutants`` and ``make handshake-mutants-1-4`` apply the 34 mutants of the change
to the release 1.1 and the release 1.4 RTL and run four runs on each. A run that fails on the
RTL itself catches a mutant only through a trial that the RTL does not fail. Before is the
testbench of release 1.5.1 with its four mutant runs (the two sweeps, ``test=first_access`` and
``test=core_access_reset``), on a clean clone of ``480461a``, where the mutant script was called
by hand on the release 1.4 copy too. After is this release.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - 1.1 before
     - 1.1 after
     - 1.4 before
     - 1.4 after
   * - ``handshake_sweep``, ``reset=fabric``
     - 18
     - n/a
     - 18
     - n/a
   * - ``handshake_sweep``, ``reset=core``
     - 25
     - n/a
     - 23
     - n/a
   * - ``handshake_sweep``, ``reset=both`` with the cases
     - n/a
     - 28
     - n/a
     - 28
   * - ``handshake_random``
     - n/a
     - 21
     - n/a
     - 22
   * - ``first_access``
     - 16
     - 16
     - 16
     - 16
   * - ``core_access_reset``
     - 19
     - 19
     - 19
     - 19
   * - caught by any run
     - 28
     - 28
     - 26
     - 28
   * - listed misses
     - 6
     - 6
     - 6
     - 6
   * - survivors
     - 0
     - 0
     - 2
     - 0

The two release 1.4 survivors before, "core flag rise: acknowledge term stuck" and "acknowledge:
cleared by a core reset", end a write that the core took just before a core reset with ERROR.
On release 1.1 the next row showed the write carried out, but on release 1.4 the reset drops the
pending insertion, so only the response tells. The cases ``take_then_core_reset*`` place a
one-edge core reset one to three edges after the take, where the response must be OKAY, and
catch both. Both scripts exit with status 1, because the merged run fails on the RTL.

Sign-off checks
---------------

The sign-off's function checks of ``cibch_tx_handshake``, ``cibch_tx_1200`` and
``cibch_tx_1_4_metal`` end OPEN on the listed rows: the merged run fails on its last two cases,
and coverage and the mutant check cannot run with a run that fails. ``make
signoff-passing-cases`` runs the same checks with those two cases left out:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - Release 1.1
     - Grade
     - Release 1.4
   * - bench
     - 12 of 12 runs pass
     - 12 of 12
     - 12 of 12
   * - lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The survivors are those of earlier releases, the payload gate's inverted reset term and L1.1's
read enable held at 1, both proved equivalent (runs Q1 and Q3).

Not checked
-----------

* The searches for a sequence in which a listed mutant breaks a guarantee are random and not
  exhaustive.
* Which fixed clock periods, if any, allow the Q2 traces of the two core flag mutants.
* The release 1.0 RTL with the new runs, beyond the random run, which fails there in 3 of 4
  seeds.
* A fix of R1.5.2-1, which is left for a change of its own.
