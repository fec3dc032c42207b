==========================================
Proofs of the surviving mutants (Q1, Q3)
==========================================

The mutant check of the sign-off leaves two survivors on every RTL version of the block. Run Q1
tries to settle each by a sequential equivalence proof of the mutated RTL against the unmutated
RTL of the same version, at ``cibch_tx``, with ``make -f Makefile -f formal/survivor_proofs.mk
survivor-proofs`` (one proof: ``survivor-proof SURVIVOR=payload_gate RTL=1_4``). Outputs are in
``build/proofs/survivors/<version>/<mutant>/``. ``line_read_enable_1`` is proved equivalent on
all three RTL versions by a miter. ``payload_gate`` gave no answer on the miter in run Q1, and is
proved equivalent on all three by the unknown-load model of run Q3 (section Unknown-load proof).
Both negative checks fail as they must.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Name
     - Change
     - Numbers in the mutant lists
   * - ``payload_gate``
     - ``rtl/cibch_input_stage.sv`` line 59, the enable of ``u_input.u_payload_gate`` reads
       ``stage_valid[0] | ~core_reset``
     - 5 (release 1.0), 6 (release 1.1), 6 (patched RTL of release 1.4)
   * - ``line_read_enable_1``
     - ``rtl/cibch_address_sequencer.sv`` line 101, ``u_sequencer.g_line[5].g_single.line_read_enable``
       held at 1 in every cycle, applied where its only reader takes it (line 107)
     - 99, 101, 100

With ``stage_valid[0]`` low, the first makes the payload register load in every cycle outside a
core reset and hold during one, the opposite of the RTL. The second reads the 64x64 macro of L1.1 in every cycle. The RTL versions are ``rtl/``
(release 1.0), the copy of ``make handshake-src`` (release 1.1) and the copy of ``make
metal-src`` (release 1.4, shared by ``cibch_tx_rect``).

Claim
-----

Both copies power up in the same state, every register and macro word equal but arbitrary. A
mutant is a change of the design's function, so the two copies are compared from the same
physical start. Arbitrary and independent start states would not do, because ``row_data`` is
unknown until the first row even in the unmutated RTL. ``rst_n`` is held low for the first
cycles after power-up, four for release 1.0 and seven for the others (``doc/interface.rst``,
section Core reset and the power-up rule before it), and is free afterwards, so core resets
of any length can come in mid-traffic. ``scan_en`` is held at 0. Every output is compared in
every ``clk`` cycle from power-up.

Reductions
----------

The fabric side (``u_ahb``, everything on ``hclk``) is cut at its ports. Its outputs into the
core become inputs shared by both copies and free in every cycle, and its inputs from the core
(``acknowledge``, ``core_flag``, ``insert_pending``, ``row_count_snapshot`` and, from release
1.1, ``fabric_flag_return``) become compared outputs. These are registers on ``clk``, so equal
values in every ``clk`` cycle are equal values at every ``hclk`` edge. The unmutated fabric side
then sees the same inputs in both copies and drives the same ``hreadyout``, ``hresp`` and
``hrdata``, whatever the ratio and phase of the two clocks. Free inputs are a superset of what
the fabric side can drive, so the reduced claim implies the full one.

Each register file keeps its read register in each copy, loaded when its own ``ren_in`` is 1,
from a word that both copies share. The compared outputs take ``raddr_in``, ``wen_in``, and
``waddr_in``, ``wdata_in`` and ``wmask_in`` gated by ``wen_in``. While these agree up to a cycle,
both arrays hold the same words, so both copies read the same word from the same address. Any
word is allowed, so a proof covers every content, and by induction on time the real macros
agree. ``ren_in`` is not compared, because its effect is in the read register. This is why the
second survivor can be checked at all: its ``ren_in`` differs in most cycles.

Each clock gate (``ICGx1_ASAP7_75t_R``, latch transparent while ``CLK`` is low, ``GCLK = CLK``
and the latch) is modelled as an enable ``ENA | SE`` on the flops that it clocks. That is what a
glitch-free enable latch gives at each rising edge. ``scan_en`` high opens every gate, and with
it free the first survivor differs at ``row_data`` after four cycles (12 bits), because the
payload register then loads in every cycle. The chains are stitched in the layout, so that is not
a functional case.

Method
------

``line_read_enable_1`` and the check of section Negative check use a miter, and ``payload_gate``
uses the one-copy model of section Unknown-load proof. Each miter proof builds the miter from
Yosys JSON of both copies (``formal/miter_copy.py``), merges the registers that agree in every cycle with ABC's signal correspondence, searches 12 cycles for
an output difference (``bmc3``) and then runs property directed reachability (``pdr``) on the
outputs together with the invariants of ``formal/lemmas.py``. These say that each data register
agrees in both copies wherever the next stage reads it (its valid bit or write enable is 1), that
flop-line entry j agrees once row j of the interleaver period is written, that the reduction-stage
row leads the write-stage row by the valid bits of stages 2 and 3, that each single macro's read
enable register equals ``pl_ready``, and that every other register agrees. They are claimed from
cycle 4, because cycle 3 is a core reset cycle under every reset sequence. They are proved with
the outputs, never assumed. A counterexample is replayed on the miter by the simulator of
Yosys and kept as ``proof/cex.vcd``, with the outputs that differ in ``proof/difference.txt``.

Results
-------

Run Q1 is ``make survivor-proofs`` on the sources of commit ``e9b00b8`` with four jobs and the
search limited to 300 s, which took 18 minutes with the proof limited to 900 s (``payload_gate``
reached frame 4 of the reachability search). After the fix
below, ``line_read_enable_1`` was run again with ``make survivor-proof`` for each version, and
``payload_gate`` with the proof limited to 1,500 s, the make file's setting now (28 minutes for
the three in parallel).

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 14 38

   * - RTL
     - Mutant
     - Registers after merging
     - Search, 12 cycles
     - Proof
   * - 1.0
     - ``payload_gate``
     - 11,143 of 14,278
     - none, 125 s
     - no answer in 1,500 s
   * - 1.1
     - ``payload_gate``
     - 11,147 of 14,292
     - none, 122 s
     - no answer in 1,500 s
   * - 1.4
     - ``payload_gate``
     - 11,147 of 14,292
     - none, 78 s
     - no answer in 1,500 s
   * - 1.0
     - ``line_read_enable_1``
     - 2,517 of 14,277
     - none, 7 s
     - proved, 195 s
   * - 1.1
     - ``line_read_enable_1``
     - 2,521 of 14,291
     - none, 8 s
     - proved, 174 s
   * - 1.4
     - ``line_read_enable_1``
     - 2,521 of 14,291
     - none, 4 s
     - proved, 205 s

From the logs of release 1.0 (``proof/search.log`` and ``proof/proof.log``):

.. code-block:: text

   payload_gate        No output asserted in 12 frames.
   payload_gate        strengthened: i/o = 8918/1  lat = 11143  and = 152052
   payload_gate        Reached timeout (1500 seconds) in frame 7.  Property UNDECIDED.
   line_read_enable_1  strengthened: i/o = 8918/1  lat = 2517  and = 38966
   line_read_enable_1  Verification of invariant with 4476 clauses was successful.
   line_read_enable_1  Property proved.  Time = 190.71 sec

The first run ended ``line_read_enable_1`` as undecided, with the invariants failing in cycle 4.
The replay of the bounded check showed why. The mutant leaves its register unread, so the
reader removes it and its power-up input exists on one side only. The script that gives the other
side that input numbered its bits from the named nets alone, and the new bits fell on unnamed
bits of the miter, so one read register of L1.5 took the power-up input as its next state. The
script now counts every connection, and the proofs above are from the corrected miters. The
``payload_gate`` miters have no such input and were not affected.

Earlier attempts on release 1.0, on ``payload_gate`` unless named, all without an answer:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Attempt
     - Outcome
   * - the equivalence checker of the flow, with the mutated RTL's reference as candidate
     - refused, since it takes a netlist as candidate
   * - the same with a gate-level candidate written by Yosys and the register files as boxes
     - refuted at a ``wdata_in`` pin in a cycle with ``wen_in`` low, because box pins are compared in
       every cycle, so it cannot serve this claim
   * - the same with the register files as logic and ``scan_en`` held at 0
     - no answer at 475 s of a 600 s budget (the unmutated RTL against itself passes in 3 minutes);
       its messages are in ``tools/survivor_eqcheck_excerpt.txt``
   * - ``pdr`` on the miter without invariants
     - no answer after 1,011 s
   * - k-induction (``ind``) on the miter without invariants
     - fails at K = 6 in 17 s; K = 10, 12 and 16 stopped after about 8 minutes
   * - 12 cycles of ``bmc3`` on the miter with invariants
     - no output or invariant fails (1,050 s)
   * - induction step from cycle 4 with invariants (the fourth stage of the reset counter held at 1),
       ABC ``ind`` with K = 1 to 3, and Yosys-SMTBMC with K = 1
     - undecided within 1 s, and no answer after about 20 minutes

Correspondence and k-induction alone cannot close the first survivor. A core reset loads the
flop-line entries with the row in the last stage, and with this mutant that row differs between
the copies. Zeroing hides the entries until each is written again, which can be any number of
cycles later, so only an invariant over the row counters covers them.

Negative check
--------------

The same script on mutant 0 of release 1.0, which the testbench kills (``rtl/cibch_output_stage.sv``
line 85, ``stage_valid[PARITY_STAGES] & period_start`` held at 1 in ``row_period_start``), finds a
difference in cycle 1 after 3 s of search. ``row_period_start`` is 1 in the mutant and 0 in the
RTL, from a power-up state before the first reset cycle, and the replay confirms it. The trace
(2 cycles, written by ``formal/survivors.py``) is kept as
``runs/survivor_proofs/row_period_start_1_release_1_0.vcd.gz``. In run Q1 ``make survivor-proofs``
exited 1 because the ``payload_gate`` proofs were undecided. It now proves ``payload_gate`` with the
model of the next section, and the miter above is kept for ``line_read_enable_1`` and this check.

Unknown-load proof
------------------

Run Q3 proves ``payload_gate`` on one copy of the unmutated RTL instead of a miter. The mutant
changes only the enable of ``u_payload_gate``, which clocks ``u_input.payload`` alone. With
``stage_valid[0]`` at 1 both enables are 1 and both copies load ``pin_data``. With
``stage_valid[0]`` at 0 one copy loads ``pin_data`` and the other holds, depending on
``core_reset``. Every other register is the same logic in both copies.

The model is the unmutated side of the miter (``formal/miter_copy.py``, with the same reset
sequence, power-up values, ``scan_en`` at 0, register file and fabric cuts) in which
``u_input.payload`` loads ``pin_data`` where ``stage_valid[0]`` is 1 and an unknown value
elsewhere. ``formal/unknown_load.py`` makes this change and fails unless the register's load
enable is the enable of ``u_payload_gate``. Every bit then carries a value and an unknown flag,
the inputs' flags are 0, and the property is that no flag of the 2,959 output bits (2,960 from
release 1.1) is 1 in any cycle from power-up. The flags are built twice, and both must prove:

- word level: the unknown value is ``x``, and Yosys's ``xprop -split-ports -formal -required``
  encodes every cell. The two options stop the run if a cell has no encoding or reads a bit that
  is not encoded.
- gate level: the unknown value is an input, the model is mapped to AND gates, and
  ``formal/three_valued.py`` flags each gate's output where both inputs are flagged, or one is
  flagged and the other is 1. Each latch has a flag that starts at 0.

Property directed reachability (``pdr``) decides each after signal correspondence, and checks its
own invariant.

The proof is sound for the claim above for the following reasons:

- Each encoding flags an output bit whenever some value of its flagged inputs could change it,
  and a bit that is not flagged carries the value that every such choice gives. By induction over
  cycles, any run that replaces each unknown load by some 706-bit value has, at every bit that is
  not flagged, the value of the model.
- The unmutated RTL and the mutant are two such runs. Both take the same inputs and power-up
  state, and differ only in what ``u_input.payload`` loads while ``stage_valid[0]`` is 0.
- So where no output is flagged in any reachable state, both produce the same outputs in every
  cycle. The register file words are inputs as in section Reductions, which holds because the
  write pins, gated by ``wen_in``, and the read address are outputs and never flagged.

The encodings lose correlations (``a ^ a`` is flagged where ``a`` is), so a failure would only
mean that the model could not prove the claim. Here no correlation is needed. Registers that load
the payload or its parity during a core reset are flagged until they load a valid row again, and
the zeroing of the flop-line entries has a known select, so it masks them until each is written.
The model tracks this without a lemma, and the invariants of ``formal/lemmas.py`` are not used.

``make survivor-proofs`` on the sources of commit ``3bf8eab`` with the changes of ``formal/`` for
this run, four jobs. All eight checks settled as expected and make exited 0. The last run took
96 s, because the miter checks kept the results of an earlier run with the same inputs, which
took 334 s in all.

.. list-table::
   :header-rows: 1
   :widths: 12 20 17 17 17 17

   * - RTL
     - Check
     - Registers after merging, word level
     - Proof, word level
     - Registers after merging, gate level
     - Proof, gate level
   * - 1.0
     - ``payload_gate``
     - 4,791
     - proved, 23 s
     - 1,912
     - proved, 11 s
   * - 1.1
     - ``payload_gate``
     - 4,795
     - proved, 24 s
     - 1,915
     - proved, 14 s
   * - 1.4
     - ``payload_gate``
     - 4,795
     - proved, 27 s
     - 1,927
     - proved, 13 s
   * - 1.0
     - ``payload_gate_read``
     - 4,791
     - fails in cycle 4, 4 s
     - 1,912
     - fails in cycle 4, 9 s

The times are those of ABC, reading the model included. The registers before merging are 14,273
at word level and 14,278 at gate level on release 1.0. From ``word/proof.log`` and
``gate/proof.log`` of release 1.0:

.. code-block:: text

   word  property : i/o = 8918/    1  lat = 4791  and =  75956  lev = 26
   word  Verification of invariant with 1495 clauses was successful.  Time =     0.03 sec
   word  Property proved.  Time =    17.18 sec
   gate  property : i/o = 9624/    1  lat = 1912  and =  16428  lev = 22
   gate  Verification of invariant with 147 clauses was successful.  Time =     0.00 sec
   gate  Property proved.  Time =     0.48 sec

The check ``payload_gate_read`` is the same model with the unknown load moved to the cycles in
which ``stage_valid[0]`` is 1, whose payload the parity lanes and the output stage read in the
next cycle. It covers any gate enable that can skip a valid row, such as ``core_reset`` alone, and
must fail. Both encodings fail in cycle 4. The word-level counterexample is replayed by the
simulator of Yosys, and ``word/unknown.txt`` lists the outputs that it leaves unknown, ``row_data``
and the write data of ten macros, for example:

.. code-block:: text

   property output per cycle: 0 0 0 0 1 1
   macro__g_lane_0_g_line_1_u_line_g_single_g_depth64__wdata_written unknown from cycle 4 in 64 bits, in 2 of 6 cycles
   row_data unknown from cycle 4 in 768 bits, in 2 of 6 cycles

``formal/unknown_load.py`` was also seen to stop when given the pin register's gate enable for
``u_input.payload``, and ``formal/three_valued.py`` when the unknown input does not exist.

Not checked
-----------

The proof of ``payload_gate`` rests on two encodings of unknown values. Yosys's ``xprop`` is used
as it is and was not checked cell by cell. The gate-level encoding is the project's own and takes
the AND gates of Yosys's mapping, the same mapping that the miters use. The negative check shows
that both pass unknown values from the payload register to ``row_data`` and the macro write data,
but not that every cell type is encoded correctly. The miter's negative check finds its difference in the power-up cycles, so no miter check here
shows a difference found after the reset sequence. Scan shift was not checked. The register
files' own read-during-write behaviour is not used, because any read word is allowed. The
invariants of ``formal/lemmas.py`` were written for run Q1. They are proved for
``line_read_enable_1``, and for ``payload_gate`` only their first 12 cycles on release 1.0 were
checked. The unknown-load proof does not use them. The clock
gate model is the project's own, an enable equal to ``ENA | SE``, and the kit's cell model was read
but not run. The fabric side's part of the claim rests on the argument above, not on a tool.
