======================================================
Sequential equivalence of the handshake mutants (Q2)
======================================================

The mutant script of the release 1.1 handshake change (``make handshake-mutants``) leaves six
of its 34 mutants alive and lists them as believed equivalent, with a reason taken from reading
the RTL. Run Q2 checks each of them against the unmutated patched RTL by an unbounded sequential
equivalence proof, from power-up, with both clocks free. None of the six is equivalent in the
full model. Four differ after a long power-up reset too, through resets in operation that the
specification allows. "core flag fall: recorded term stuck" differs only after the shortest
power-up reset, from a power-up state in which the core flag and a recorded reset are both set.
"fabric flag fall: acknowledge term stuck" is equivalent while every synchronizer resolves in
two edges and differs when one resolves a cycle late. The counterexamples are kept as waveforms.

The run is ``make -f Makefile -f formal/handshake_proofs.mk handshake-proofs``, which copies the
patched RTL with ``make handshake-src`` and runs ``formal/handshake/run_proofs.py`` into
``build/proofs/handshake/release_1_1`` with 4 jobs. The mutants are taken from the MUTANTS table
of ``scripts/handshake_mutants.py`` and applied to ``cibch_ahb_slave.sv`` or
``cibch_core_control.sv`` by its own replacement function. The figures below are from that run,
with the scripts as committed here, while other proofs loaded the machine.

Model
-----

The compared part is the reset synchronizer with its inverter, the core control and the AHB-Lite
slave, with their synchronizers and clock gates. It is cut out of the elaborated ``cibch_tx`` by
the synthesis front end, so its wiring is the top's own. Its inputs are the top's clock, reset,
``scan_en`` and AHB inputs and the pipeline's valid bits, which are left free. Its outputs are
``hreadyout``, ``hresp``, ``hrdata``, the two reset synchronizer outputs, ``hold``,
``insert_pending`` and ``insert_position``, and the model build stops if the cut gives any
other list. The rest of the top is the same in both designs and reads the part only through
these outputs. Equal outputs for every sequence of the part's inputs therefore give equal
outputs of the top, step by step, with the valid bits that the rest of the top feeds back
included. ``insert_position`` is compared only while
``insert_pending`` is 1, because the output stage reads it only through
``insert_pending & (insert_position == k)``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Model
   * - clocks
     - ``clk`` and ``hclk`` are free inputs on one global step (``clk2fflogic``), so every
       interleaving of their edges is allowed, coincident edges included
   * - synchronizers
     - ``plain``: two flops. ``late``: each synchronizer may keep a change out of its first stage
       for one edge, never two, by a free choice of its own (the testbench model's rule).
       ``late`` holds every behaviour of ``plain``
   * - power-up
     - flops without reset start equal in both designs and otherwise free, because both designs
       stand for one chip powered up once, and an independent start would show the held data,
       the snapshot and the synchronizers as differences that no mutant made
   * - power-up reset
     - ``rst_n`` and ``hresetn`` are held low until 7 ``clk`` edges have passed after the third
       ``hclk`` edge and 3 ``hclk`` edges after the seventh ``clk`` edge. The specification's
       7 Tclk + 3 Thclk (section Access lengths and reset waits) gives at least that many
       edges. ``late_long`` holds them for 24 more rounds, each an ``hclk`` edge followed by a
       ``clk`` edge
   * - later resets
     - both resets are free after power-up, of any length and at any edge
   * - mode
     - ``scan_en`` is 0. The RTL has no scan path and ``scan_en`` only opens the clock gates
   * - comparison
     - every output above at every step after the power-up reset
   * - clock gates
     - a latch model of the kit's ICG cell (``formal/handshake/cell_models.sv``)

The model is written as one AIGER file with the assumptions as constraints. ``yosys-abc`` runs
``fold`` and ``dprove``, which tries register correspondence, k-induction, interpolation and
property directed reachability in turn and ends with "Networks are equivalent" only on a proof.
A difference is written as a witness, replayed on the model by the simulator of Yosys, and kept
only if the replay fails the same comparison. Any other ending fails the run. As a check of the
model itself, the unmutated RTL compared with itself in the ``late`` model was proved in 0.13 s
(run by hand, not by the make target).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 26 11 11 11 11

   * - Mutant
     - Change
     - plain
     - late
     - late_long
     - Seconds (late)
   * - fabric flag fall: acknowledge term stuck
     - fabric flag falls on the return alone
     - proved
     - differ
     - differ
     - 21.8
   * - fabric flag return: acknowledge term stuck
     - return ignores the acknowledge
     - differ
     - differ
     - differ
     - 29.0
   * - fabric flag return: request term stuck
     - return ignores the synchronized request
     - differ
     - differ
     - differ
     - 33.3
   * - core flag return: request term stuck
     - return ignores the request
     - differ
     - differ
     - differ
     - 34.9
   * - core flag fall: request term stuck
     - core flag falls with the request high
     - differ
     - differ
     - differ
     - 5.4
   * - core flag fall: recorded term stuck
     - core flag falls with a recorded reset
     - differ
     - differ
     - proved
     - 9.8
   * - take: recorded reset term stuck (negative check)
     - core takes a request with a recorded reset
     - differ
     - differ
     - differ
     - 6.0

Each check takes 5 to 46 s, but for the proof of ``late_long`` on "core flag fall: recorded
term stuck", which takes 124 s. The 21 checks took 596 s of tool time and 164 s of wall time with
4 jobs, and the six mutants and the negative check in the ``late`` model alone took 140 s of
tool time. Both are well above a minute, so the run is not part of the landing checks. The make
target ended with status 0, since every mutant was proved or shown to differ and the negative
check differed. A second
call with nothing changed reuses every result and takes under a second.

Differences
-----------

Each waveform is ``difference.vcd`` in the mutant's folder under
``build/proofs/handshake/release_1_1/MODEL/``. Those of the table below and of the negative check
are kept in ``runs/handshake_proofs/`` as ``MUTANT_MODEL.vcd.gz``, compressed with ``gzip -9 -n``
from that run's output. Every mutant that differs stands in ``signoff/pending`` as a miss of the
testbench, under ``handshake_mutant:`` and a short name. Lengths count rising edges from power-up. The
traces hold at most 3 ``hclk`` edges between two ``clk`` edges and at most 5 ``clk`` edges
between two ``hclk`` edges, against 4 and 10 that the specified periods allow, so no trace needs
a ratio outside the specification. The edges in the traces are not periodic, and whether each
trace can be repeated with one fixed pair of periods was not checked.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 46

   * - Mutant
     - Model
     - Length (clk, hclk)
     - Observed at the last step (original, mutant)
   * - fabric flag fall: acknowledge term stuck
     - late
     - 25, 21
     - ``hresp`` 1, 0: the original still sees the core flag and refuses an ERRINJ write with
       ERROR, and the mutant has seen the flag fall and waits for the core
   * - fabric flag return: acknowledge term stuck
     - late
     - 24, 20
     - ``insert_pending`` 1, 0: the original raises the request of an ERRINJ write and the core
       takes it, while the mutant still holds the request back
   * - fabric flag return: request term stuck
     - late_long
     - 49, 49
     - ``insert_pending`` 0, 1 and ``insert_position``: the mutant carries out an ERRINJ write
       that the original does not
   * - core flag return: request term stuck
     - plain
     - 19, 20
     - ``insert_pending`` 0, 1: the write ends with ERROR in both, and the mutant's core takes
       its request afterwards, as in review row R1.1-2
   * - core flag fall: request term stuck
     - late_long
     - 46, 40
     - ``hreadyout`` 0, 1 and ``hresp`` 1, 0: the original ends an ERRINJ write with ERROR, and
       the mutant, whose core flag fell with the request still high, takes it and ends it with
       OKAY
   * - core flag fall: recorded term stuck
     - late
     - 12, 7
     - ``hrdata`` 1, 0: a STATUS read in the first access after power-up sees CORE_RESET in the
       original only

Every difference in the table but the last one needs resets after power-up, most of them one
or a few edges long and close together (the traces hold 5 to 13 ``clk`` edges and 2 to 7
``hclk`` edges in reset after power-up). Such resets are allowed by the specification, which times every bound
from the last reset edge. "core flag fall: recorded term stuck" differs only from a power-up
state in which the core flag and a recorded reset are both 1. With the shortest power-up reset
the mutant clears the flag while the core reset is still reaching the core control, sets it
again only after the return has fallen, and the fabric sees it after the first access. With the
long power-up reset the mutant is proved equivalent. Whether the shortest reset allows that
trace at fixed periods was not checked. "core flag fall: request term stuck" also differs from
such a power-up state in the ``late`` and ``plain`` models (11 and 12 ``clk`` edges), and the
long power-up reset shows that it differs in operation as well.

Negative check
--------------

"take: recorded reset term stuck", which the testbench kills, differs in all three models. In
the ``late`` model the trace is 11 ``clk`` and 8 ``hclk`` edges long and the first access after
power-up ends with ERROR (``hresp`` 1) in the original only. With the long power-up reset it is
43 and 36 edges long, and the mutant carries out an ERRINJ write (``insert_pending`` 1) that the
original refuses.

Release 1.4
-----------

``make -f Makefile -f formal/handshake_proofs.mk handshake-proofs-1-4`` runs the same checks on
the release 1.4 RTL (``make metal-src``), whose core control has the extra input
``period_start``, which is left free. Every verdict is the same as for release 1.1. "fabric flag
fall: acknowledge term stuck" is proved with two-flop synchronizers and differs with a late one,
"core flag fall: recorded term stuck" is proved only with the long power-up reset, and every
other mutant and the negative check differ in all three models. The 21 checks took 590 s of
tool time and 166 s of wall time with 4 jobs, and their results are in
``build/proofs/handshake/release_1_4``.

What was not checked
--------------------

* Fixed clock periods. Every interleaving of edges is allowed, which includes every pair of
  periods and also irregular clocks, so a difference may need a clock that no oscillator gives.
* The power-up reset as a time. It is modelled by the edge counts above, which the specified
  time implies.
* The outputs during the power-up reset. A difference there reaches the rest of the top only
  through the insertion mask into the row register, before the core reset has reached the
  output stage, and ``row_data`` has no defined value before the first row after a reset.
* Shift mode.
* Metastability beyond one late edge, and a synchronizer output that changes between edges.
* The equivalence checker named in ``tools/README.rst`` was tried once by hand in its
  ``reset`` mode on the part of "core flag fall: request term stuck" (its reference of the RTL
  against the synthesized mutant, both clocks listed, registers free, both resets for 8 ticks,
  ``scan_en`` held at 0). It reads a synthesized candidate only, so every mutant would need a
  synthesis run. It ended with no answer and no trace, and its job file gives no way to state
  free interleaving of the clocks, the power-up sequence or a late synchronizer, so it was not
  used. No script for it was kept.
