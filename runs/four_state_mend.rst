Runs F6 and M1 to M4: four-state start-up of release 1.6 and its mend
=====================================================================

Run F6 is the four-state start-up check with its twelve runs on every release 1.6 netlist as
first built, and runs M1 to M4 are the search for an RTL change that lets the specified power-up
reset define both flag loops while the property check of the handshake still proves its
guarantees on both functions. None of the 53 forms of M1, the 141 of M2 and the 11 new forms of
M3 met both within the plan's rule of synchronous resets. Run M4 leaves that rule for the 18
registers of the two loops and finds the mend, the joint reset of ``eco/handshake_1_6/four_state.patch``,
which the layouts of run F7 carry and sign off (review row R1.6-5, closed).

Run F6
------

The check is ``make verif-four-state`` with ``tests/cibch_xcheck_handshake_tb.sv`` and
``tests/cases/four_state_runs.txt`` at commit 09a23a0: the eight clock pairs of the handshake
sweeps, ``clk`` 1.0 ns against ``hclk`` 9.756 ns with an ERRINJ write first or with 200 cycles
of payload before the first ROWCOUNT read, and ``clk`` 7 ns against ``hclk`` 5 ns with
``rst_n`` released three ``clk`` cycles after ``hresetn`` and an ERRINJ write or a ROWCOUNT read
first. Both resets are held for the shortest power-up that the specification gives, and the
first access has its address phase at the first ``hclk`` edge after ``hresetn`` rises. The
seven netlists were rebuilt in this working tree by ``make fix-eco fix-metal-eco`` from the
scripts of run V10, each metal-only start passing its committed digest.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Netlist
     - Runs failed
     - Outputs unknown
   * - release 1.2 layout (release 1.1 RTL, no absorbed reset)
     - 0 of 12
     - none, 1044 rows sent in the last run
   * - the framer growth of release 1.2, the grade and its framer growth, the release 1.4
       spare-cell base and its framer growth, the two release 1.4 metal-only layouts and the
       derivative
     - 0 of 12 each
     - none
   * - the RTL of release 1.1, of release 1.4 and of both functions with the release 1.6 fix
     - 0 of 12 each
     - none, the fixed RTL only because an unknown ``if`` condition takes its else branch
   * - release 1.6 synthesis of the release 1.1 function
     - 12 of 12
     - ``hresp``, ``hreadyout`` and ``hrdata`` in every run, from the first core-bound access to
       the end; ``row_data`` of valid rows in the run with payload first
   * - each of the seven release 1.6 layouts
     - 12 of 12
     - the same, on every one

In the run at ``clk`` 7 ns against ``hclk`` 5 ns with an ERRINJ write first, ``hresp`` is
unknown from 77.87 ns and ``hreadyout`` from 82.87 ns, and every later access stays unknown
until the watchdog ends the run. ``pl_ready``, ``row_valid`` and ``row_period_start`` stayed
known in these runs.

Run M1
------

Each form is a change of the release 1.6 RTL, checked by ``formal/handshake_safety/run_check.py``
on the release 1.1 function and, where that passed or where noted, on the release 1.4 function.
Its diff against the release 1.6 RTL of the release 1.1 function is in ``runs/four_state_mend/``
under the form's name. The four-state column comes from a part-level harness that was not kept in
the tree: the two handshake modules with the property check's wrapper, synthesized to generic
gates with every reset and enable as logic, simulated from all flops unknown in twelve cases of
clock pair, release order and first access. A case passes when every register with a reset is
known after the power-up and ``hreadyout``, ``hresp``, ``hrdata``, the request and the
acknowledge never go unknown. The unchanged release 1.6 RTL fails all twelve, with 13 registers
of the two loops unknown.

.. list-table::
   :header-rows: 1
   :widths: 8 48 26 18

   * - Form
     - Change
     - Property check
     - Four-state cases passed
   * - b
     - a, and the core reset also clears both stages of the core's fabric flag synchronizer
     - ``taken_after_error``
     - not run
   * - a, v1, v3, v4, f1, f3
     - the core's fabric flag return held low in a core reset (a and v1, run apart), or held
       only while the core reset raises or holds the core flag, with the core flag return
       waiting for the return, or held also while a reset is recorded
     - ``okay_not_once``, ``taken_after_error`` or ``error_with_effect``
     - 11 of 12 (v1)
   * - y, p1, p2
     - the fabric reset drops the flag and a pending flop raises it once the return reads low,
       once or twice in a row
     - ``error_with_effect`` or ``taken_after_error`` on both functions
     - 12 of 12 (p1, p2)
   * - d, d2, e, fb
     - release 1.1 rules (every fabric reset raises the flag and clears the core flag return),
       with the fabric's core flag synchronizer or its return synchronizer cleared by the reset
     - ``error_with_effect`` or ``taken_after_error``
     - not run
   * - rs1, rs2
     - a synchronized ``hresetn`` in the core holds the return low while the core sees the
       fabric reset, with or without its own core reset
     - ``error_with_effect``, ``taken_without_request``
     - not run
   * - rsf1, rsf2, q1, qa, q3, j3
     - a synchronized ``rst_n`` in the fabric stops the absorbed reset, and in some forms clears
       or holds the core flag return, while the fabric sees the core reset
     - ``error_with_effect``, ``taken_after_error`` or ``okay_not_once``
     - 9 of 12 (q3), 11 of 12 (q1), 2 of 12 (j3)
   * - qd
     - p1 and v1
     - ``taken_without_request``
     - not run
   * - f2, fd
     - f1, with a low return trusted only where the fabric also saw the core flag low at this
       edge and the one before (one ``hclk`` flop), for requests and for the absorbed reset;
       fd also drops the flag in a fabric reset while the core flag is seen
     - pass on both (56.9 s and 60.2 s; 87.7 s and 67.0 s)
     - fails (f2, one case run)
   * - fu, fud
     - f2 with the return held low in every core reset; fud also drops the flag in a fabric
       reset while the core flag is seen
     - pass on both (88.8 s and 53.2 s; 55.5 s and 47.8 s)
     - 0 of 12
   * - f7, f8, fi, fs, fr, fc, fudb, va, vb
     - fu or f2 with one of: the flag raised or dropped on an untrusted low, the core flag
       ignored for trust in a fabric reset, the core flag return cleared in every fabric reset
       or kept only while the return is seen, or the core flag held low through a core reset
     - ``error_with_effect``, ``taken_after_error`` or ``okay_not_once``
     - 11 of 12 (f7, f8, fc), 4 of 12 (fi), 1 of 12 (fr)
   * - lsp, lsp2, lsp5, lsp6, lspm1, lspm2
     - a ``clk`` flop that lets the return rise only after the core has seen the flag low or
       while its own flag is up, with a pending flop for the absorbed reset and the core flag
       return cleared in every fabric reset
     - ``taken_after_error``, ``error_with_effect`` or ``okay_not_once``
     - 12 of 12 (lsp)
   * - ga
     - fud, with every fabric reset clearing the core flag return and a new ``hclk`` flop that
       holds the return low until the core flag is seen low or the fabric flag has made a round
       trip
     - pass on both (98.5 s and 96.7 s)
     - 11 of 12, and the core flag is never returned after power-up
   * - gc, gf, gr, gk, gn, gp
     - ga with the flag raised in a fabric reset on raw low reads, or the core flag held low
       through a core reset, or the core's return forced high in a core reset with the flag
       set from it in a fabric reset
     - ``error_with_effect`` or ``taken_after_error``
     - 11 of 12 (gf), 12 of 12 (gr, gk, gn, gp)
   * - gq, gs, gt, gu
     - ga with a synchronized ``rst_n`` in the fabric that raises the flag in a fabric reset
       while the core reset is seen, with the fall or the raise further gated
     - ``error_with_effect``, ``taken_after_error`` or ``okay_not_once``
     - 12 of 12 (gq, gt), 11 of 12 (gu)

Cause
-----

Each rule that keeps a loop's four-phase order at a reset reads that loop's own state: the
fabric flag rises in a reset only while its return reads low, the core flag return may fall
but not rise in an absorbed reset, and the core flag rises only while its return reads low. From
an unknown start each such rule gives an unknown, so a loop comes out of reset defined only if a
reset forces one of its registers regardless of the loop. Every force tried breaks the order of
one loop in some reset other than the power-up, and the property check then finds one of two
faults. Either the core returns the fabric flag from a copy that it took before it saw the flag
fall, so a later flag falls before the core has seen it, or the fabric returns the core flag
again from a copy of a core flag that has already fallen, with no round trip of the fabric flag
between, so a new core flag falls on it. A forced register can also resolve too late at the
ratio of 1.0 ns against 10 ns, whose chain is longer than 7 Tclk + 3 Thclk.

The forms f2, fd, fu, fud and ga pass the property check because the fabric trusts a low return
only where it has also seen the core flag low at two edges in a row. The core flag stays up
until its return, so it covers every drop of the return that a core reset makes. The same mask
keeps the loops unknown from power-up, because the fabric flag is then raised only on a trusted
low, a trusted low needs the core flag known, and the core flag is known only once the core flag
return is cleared, which happens only where the fabric flag is raised. Form ga clears that
return in every fabric reset and holds it low with a second register until the core flag is
seen low or the fabric flag has made a round trip. It passes the property check, but at 1.0 ns
against 10 ns the core's copy of the fabric flag is still unknown when ``hresetn`` rises, and
after power-up the core flag is up, the fabric flag down and the hold set, so the core flag is
never returned and every core-bound access ends with ERROR. The property check does not see
that, since an ERROR end counts as an end. Every form that decides the fabric flag in time from
a value that the core reset alone forces breaks the fabric flag loop: the flag rises while a
return from before the reset is still crossing and falls on it at once.

Not run
-------

No form was synthesized with the project's synthesis or run through ``make verif-four-state``,
because none passed both checks. Liveness, an access ending with OKAY after both resets, is
outside the property check. It was seen for f2, fu and fud only in two-state runs of the part
harness from random start states, where every access ended and ROWCOUNT reads ended with OKAY
after the power-up, after a core reset alone and after a fabric reset alone. The judge was not
run on gc and gs, and the failing forms of the g group were checked on the release 1.1 function
only.

Run M2
------

Run M2 judges 141 more forms, and one control form, with two checks that are both kept in the
tree, so that each figure below can be made again:

* the property check, ``formal/handshake_safety/run_check.py``, which takes a form's own wrapper
  and defines (``--part``, ``--rtl-define``) where the form adds ports between the two modules;
* the four-state start-up of the two modules alone, ``formal/handshake_four_state/run.py``
  (``make handshake-four-state-part``): the modules and the wrapper synthesized by Yosys to
  generic gates with plain D flops, every reset and enable as logic, simulated by Icarus Verilog
  from every flop unknown in 32 cases (eight clock pairs from 1.0 ns against 9.756 ns to 7 ns
  against 5 ns, ``rst_n`` released with ``hresetn`` or three ``clk`` cycles later, an ERRINJ write
  or a ROWCOUNT read first, from the first ``hclk`` edge after release), with both resets held for
  exactly the shortest power-up reset. A case passes when no handshake output is unknown after
  release, no flop but held data is unknown after 600 ``hclk`` cycles, and an access has ended
  with OKAY. The release 1.1 and 1.4 RTL pass 32 of 32 and the release 1.6 RTL of both functions
  passes 0 of 32. This check replaces the scratch harness of M1's four-state column, whose figures
  it does not repeat.

Every form is written again from the release 1.6 RTL of the release 1.1 function by the scripts
in ``runs/four_state_mend/m2/`` and judged by ``run_m2.py`` there, whose output at this record's
commit is ``runs/four_state_mend/m2/results.txt``. Each form was checked on the release 1.1
function only, since none passed there.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Forms
     - Change
     - Property check
     - Four-state, all 32 cases
   * - c1
     - the release 1.1 fabric flag (raised at every fabric reset edge), and the core flag return
       cleared in every fabric reset and held low until the fabric flag has fallen and three
       ``hclk`` edges have passed since the reset ended
     - fails
     - passes
   * - ``s_*``, 89 and the control
     - a synchronized copy of the core reset in the fabric and of ``hresetn`` in the core; the
       core's fabric flag return forced low in every core reset, or while the core also sees the
       fabric reset, or not forced; with a force, the return optionally kept low after it until
       the core sees the fabric flag low; the reset absorbed as in release 1.6, or not while the
       core reset is seen, or not while the core flag is seen; the absorbed hold of the core flag
       return kept, dropped while the core reset is seen, or replaced by a clear; the fabric flag
       optionally falling only on a return seen low since the last reset edge
     - the control alone passes (release 1.6 with the two copies unused)
     - 36 of 90, none of them without a core force; not absorbing while the core reset is seen,
       without a core force, passes 30 of 32 and leaves the loops unknown at 1.0 ns against 1.37 ns
   * - ``b_*``, 32
     - the forms of ``s_*`` with the force and the kept-low return, the return released also when
       the core sees the fabric reset end, or while it sees the fabric reset
     - all fail
     - 8 of 32
   * - q1
     - the core's fabric flag return blocked from a core reset until the core sees the fabric
       flag low, the block sent to the fabric, which holds its flag low while it sees the block
       and raises it again afterwards
     - fails
     - passes
   * - r1 to r4
     - the fabric flag raised in a reset only on a low return and otherwise later, once the return
       reads low; the core flag return cleared in every fabric reset and held low until that flag
       has fallen; the core's return forced low in a core reset (or while both resets are seen)
       and raised again only for a flag that it has not returned before, that mark cleared by a
       core reset or by both resets seen
     - all fail
     - all pass
   * - b5, b6
     - q1 with the block a four-phase handshake: the fabric answers it, a fabric reset clears the
       answer, the core raises a new block only once the answer is low and records a core reset
       until then, and returns nothing while the block or the answer is seen; b6 also holds the
       core flag return low while the fabric sees the block
     - both fail
     - both pass
   * - s1 to s3
     - each domain, while it is in reset and sees the other's reset and for 2, 0 or 3 edges after,
       reads the other domain's synchronized outputs as the state that a long reset of both
       settles to, and the fabric raises its flag there
     - all fail
     - all pass
   * - d1 to d4
     - the deferred fabric flag of r1; the core's fabric flag return held low while the core is in
       reset and sees the fabric reset (d4: in every core reset), that hold sent to the fabric,
       which raises no request while it sees it or saw it at the edge before (d3: nor its flag);
       the core flag return cleared in every fabric reset (d2: held in a deferred one)
     - all fail
     - d1, d3, d4 pass; d2 passes 24 of 32
   * - e1 to e3
     - the fabric flag held low through every fabric reset and raised after it once the return
       reads low and the core's copy of the flag, sent back through a new synchronizer, has read
       low at the last two edges (e2: one, e3: three); the core flag return cleared in every
       fabric reset and held low until that flag has fallen
     - all fail
     - e1, e2 pass; e3 passes 24 of 32
   * - gx1, gx2
     - form ga of run M1, its hold of the core flag return also released where the fabric sees
       the core reset at two edges in a row and the core flag up (gx1 only while the fabric is in
       reset)
     - both fail
     - both pass

The traces of the failing forms show the two faults of M1 again, reached by new paths. Each form
that passes the four-state check does so through a register that a reset forces regardless of
the loops: the core's fabric flag return, a block or hold register, or a fabric register in a
reset while the core reset or the core flag is seen. In each, a counterexample has that forced
value give a return that the other domain reads as the return of a later flag: in q1 the fabric
still sees a block that the core has already ended, holds its flag low and raises it again while
the core's return to the old flag is crossing; in r1 the mark of a returned flag is cleared by the
power-up force, so the core returns a flag from a copy that it took before the flag fell; in b6
the fabric reset's clear of the answer makes a second answer that the core reads as the answer
to a later block; in s1 the fabric, holding alone, reads a return that the core never gave and
lowers its flag on it; in e1 the copy sent back reads low only because the core has not yet
seen a flag that a reset lowered again one edge after raising it, and the core's return to that
short flag ends the next one. The fabric flag then falls before the core has seen it, the core flag
return rises from a copy of a core flag that has already fallen, and a new core flag falls on it,
as in R1.5.2-1, or a request cut by a fabric reset is taken after a new one has been raised.

Two bounds on any mend were read from the runs and are reasoning, not proved:

* The fabric's copy of the core flag must be known at the first ``hclk`` edge after ``hresetn``
  rises, because the address phase of a core-bound access reads it there. Within 7 Tclk + 3 Thclk
  that leaves room for a force only at the first reset edges of either domain. A force that waits
  for the other domain's reset to be seen through a synchronizer resolves too late at some clock
  pairs (the ``s_none_*_crs_*`` forms leave both loops unknown at 1.0 ns against 1.37 ns).
* A force that leaves two-state behaviour as release 1.6 has it must act only where the absorbed
  reset has already ended, which the fabric can know only from a copy of ``hresetn`` counted in
  the core and sent back. That round trip passes four synchronizer stages after the core's count,
  and the loops would then still have to settle, which does not fit into 7 Tclk + 3 Thclk at the
  clock pairs above. No such form was written or run.
* Every force changes a flag or a return at a reset without the other domain's answer. Where the
  changed level lasts shorter than the other domain's synchronizer needs, the other domain may or
  may not see it, and nothing on a level wire tells the first domain which happened, so it can
  neither wait for an answer (which may never come) nor go on without one (which may still
  come). The absorbed reset of release 1.6 avoids the force by reading the loop, which is what
  leaves the loop unknown from power-up.

Run M2 changed no RTL, layout or sign-off configuration.

Run M3
------

Run M3 tries three kinds of form that M2 did not: a force of the core's fabric flag return that
follows the fabric reset as the core sees it, a reset notice that the fabric holds until the core
echoes it, and flags that every reset raises and that fall on a return read only a count of edges
after the last raise. It also writes form ga of M1 again and judges it with the kept four-state
check.
The forms are written by the scripts in ``runs/four_state_mend/m3/`` and judged by ``run_m3.py``
there, with a copy of M2's wrapper that has the two notice ports. Its output at this record's
commit is ``runs/four_state_mend/m3/results.txt``.

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 18

   * - Form
     - Change
     - Property check
     - Four-state, all 32 cases
   * - h1, h2
     - the core's fabric flag return held low while the core sees the fabric reset through a new
       synchronizer of ``hresetn``; h2 also absorbs a fabric reset only where no request was raised
       since the fabric flag last stood
     - both fail
     - both pass
   * - n1 to n4
     - every fabric reset raises a notice that falls once the fabric sees the core's echo of it
       (n3, n4: and the notice has stood for three edges); the core holds its return low while it
       sees the notice; the fabric flag rises and the core flag return is cleared in every fabric
       reset, and the fabric reads the return only with the notice down and the echo low at two
       edges in a row (n2, n4: the core flag return also waits for that)
     - all fail
     - all pass
   * - l2 to l4, l3c
     - every fabric reset raises the fabric flag and every core reset that finds the acknowledge
       low raises the core flag, as in release 1.1 but with no wait for a low return; each flag
       falls on its return only once 2, 3 or 4 edges of its own clock have passed without a raise;
       the core flag return follows the synchronized core flag and the request (l3c: and every
       fabric reset clears it)
     - all fail
     - all pass
   * - ga
     - form ga of M1, written again from ``runs/four_state_mend/ga.diff``
     - passes (122.8 s)
     - 0 of 32: every flop known, but no access ends with OKAY
   * - gb
     - ga, with the fabric flag raised, not dropped, in a fabric reset while the core flag is seen
     - fails
     - passes

Each failing form failed in every run made of it (two or three), but the property that the
prover names, and the step, differed between runs, because it returns the first counterexample
that it finds. The names in ``results.txt`` are those of the run that wrote it, and the traces
below were read from an earlier run of the same forms. Three forms of M2 run again by
``run_m2.py`` gave M2's verdicts with other properties named (d1, e1, q1).

Each form that passes the four-state check again does so through a level that a reset forces
without the other domain's answer, and each counterexample is one of M2's two faults reached
through it. In h1 and h2 the fabric reads a low return that the core's force put on the wire
ahead of the core's return to an earlier fabric flag. In h1 it raises a request on that low, a
fabric reset that then sees the return is absorbed, and the core takes both the cut request and
the next one, whose access ends with OKAY after two takes. In h2, which does not absorb a reset
after a request, a reset raises the fabric flag on that low, the return lowers the flag at once
before the core has seen it, and the core flag return then rises from a stale copy of the core
flag. In n1 to n4 the echo that lowers a notice can be the core's echo of an earlier notice,
since a fabric reset cannot wait for the echo to fall. The fabric then trusts a return that the
core gave before the reset, so the notice loop has the fault of the fabric flag loop that it was
to cover. Counting three edges of the notice (n3, n4) does not help, since the old echo can
still read high after them. In l2 to l4 and l3c a return read after the count can still have been
computed before the flag rose, because the other domain holds its return until its own next edge,
and so it can be the return to the flag before. A core flag then falls on the fabric's return to
the core flag before it, while the fabric, which saw the first one fall, raises a request that
the core takes after the access has ended with ERROR. Form ga resolves every flop but drops the fabric flag in each fabric reset that
sees the core flag, so the hold of the core flag return never ends after power-up and every
core-bound access ends with ERROR. The property check does not see this, since an ERROR end
counts as an end. Form gb raises the flag there instead, so a fabric reset that sees the core
flag can raise it while the core's return to an earlier flag is still crossing. The flag falls on
that return at once, and this false round ends the hold of the core flag return too early.

Two ways out were weighed and not run, because the plan excludes each. A force that counts
``hclk`` edges of a long fabric reset would leave two-state behaviour as release 1.6 has it only
while a ``clk`` period spans at most four ``hclk`` periods, against the plan's rule that the
handshake holds for any order of the two clocks' edges, and it needs some twenty ``hclk``
registers, which no spare can give. A force of both loops at once while both resets are low
needs flops with an asynchronous set and reset, and no ASAP7 scan flop has one.

Run M3 changed no RTL, layout or sign-off configuration.

Run M4
------

Run M4 gives the registers of both flag loops an asynchronous force while both domains are in
reset, the way out that M3 weighed and that needs flops with an asynchronous set and clear. Each
form was written by hand in a working copy of the release 1.6 RTL of the release 1.1 function,
judged by the property check with a copy of the wrapper that drives the force and by the
four-state check of the modules, and, where both passed, also on the release 1.4 function. The
working copies were not kept; the last form is the committed patch.

.. list-table::
   :header-rows: 1
   :widths: 10 54 20 16

   * - Form
     - Change
     - Property check
     - Four-state, all 32 cases
   * - f1
     - the fabric flag alone set while the raw ``rst_n`` and ``hresetn`` are both low
     - ``okay_not_once``
     - passes
   * - f2
     - the fabric flag alone set while the core reset is on and ``hresetn`` is low
     - ``error_with_effect``
     - passes
   * - f3
     - all 18 registers of the two loops and of the request and acknowledge crossings forced,
       both flags to 1 and every other register to 0, on the core reset and the raw ``hresetn``
     - ``okay_not_once``
     - passes
   * - f4
     - f3 on the core reset and an ``hclk`` register of ``hresetn`` low
     - passes (129.3 s)
     - passes
   * - r1, r2, r3
     - f4 without the synchronizers' force (r1), with the request's alone (r2), or with those of
       the request, the fabric flag and its return (r3)
     - r1 ``okay_not_once``, r2 ``error_with_effect``, r3 passes (106.4 s)
     - all pass
   * - j1
     - f4 with the force gated by ``scan_en`` and formed in ``u_ahb`` (commit ``23ee429``)
     - passes on both functions (225.5 s and 162.5 s)
     - passes on both
   * - j2
     - j1 with the fabric's copy of the core flag set instead of cleared
     - passes on both (126.6 s and 124.0 s)
     - passes on both
   * - j3
     - j2 with the fabric flag return and the copies of it and of the fabric flag set, so that
       every register takes the state that a long reset of both domains leaves (commit
       ``4c4c548``)
     - passes on both (100.6 s and 94.3 s, ``make handshake-safety-fix``)
     - passes on both

f1 and f2 fail as M2's forces did. A force of one register cannot tell the other domain, and in
f1 a pulse of ``rst_n`` that the core's reset synchronizer never captures raises the fabric flag
without any core reset. In f3 a pulse of ``hresetn`` between two ``hclk`` edges forces the loops
while the fabric's own logic, which saw no reset, keeps its request up. The core then takes that
request once the force has cleared its copy and again after the fabric ends the access. Taking
``hresetn`` from a register (f4) makes the force follow the reset that the fabric's logic sees.
With the force on every register of both loops the two domains leave the joint reset from one
consistent state, which no earlier form could reach, because each domain's rules read only its
own side.

Form j1 failed three runs of the testbench. Its cleared synchronizers let STATUS.CORE_RESET read
0 for up to three ``hclk`` cycles after a fabric reset inside a core reset, while the core flag
stood, and both flags' round trips began only at the release, about eight ``hclk`` cycles later
than 13 steered cases of the locked case file expect. Form j2 set the one copy, and j3 forces
every register to the value that it holds at the end of a long reset of both domains under the
release 1.6 rules. Each register's input then equals its forced value when either reset ends, so
the release changes nothing at any edge, and after the release the handshake goes on as after a
long reset of both. Every testbench run passes on j3 on both functions (15 of 15 and 19 of 19),
with one order of the release 1.6 case ``fabric_reset_clears_return_slow_clk`` made optional,
since its core reset at C14 and fabric reset at H56 now form a joint reset that forces the
return low between edges.

On the netlists the mend shows in run F7: each of the seven ECO layouts passes the twelve runs
of ``make verif-four-state`` with the handshake bench, with a core-bound access ending with OKAY
in each, where run F6 failed 12 of 12 on each release 1.6 netlist.

