Runs F6 and M1: four-state start-up of release 1.6 and the search for a mend
============================================================================

Review row R1.6-5 stays open. Run F6 is the four-state start-up check with its twelve runs on
every release 1.6 netlist, and run M1 is a search for an RTL change that lets the specified
power-up reset define both flag loops while the property check of the handshake still proves
its guarantees on both functions. None of 53 forms met both, so the RTL, the layouts and the sign-off of
release 1.6 are unchanged and run V10 still gives their figures.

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
