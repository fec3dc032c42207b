=====================================
Proofs of the surviving mutants (Q1)
=====================================

The mutant check of the sign-off leaves two survivors on every RTL version of the block. Run Q1
tries to settle each by a sequential equivalence proof of the mutated RTL against the unmutated
RTL of the same version, at ``cibch_tx``, with ``make -f Makefile -f formal/survivor_proofs.mk
survivor-proofs`` (one proof: ``survivor-proof SURVIVOR=payload_gate RTL=1_4``). Outputs are in
``build/proofs/survivors/<version>/<mutant>/``. ``line_read_enable_1`` is proved equivalent on
all three RTL versions. ``payload_gate`` is not proved on any. No search found a difference, and
the negative check fails as it must.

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

Each proof builds the miter from Yosys JSON of both copies (``formal/miter_copy.py``), merges
the registers that agree in every cycle with ABC's signal correspondence, searches 12 cycles for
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
``runs/survivor_proofs/row_period_start_1_release_1_0.vcd.gz``. ``make survivor-proofs`` exits 1 because
the six survivor proofs are undecided.

Not checked
-----------

``payload_gate`` is neither proved nor shown to differ, so the documents' statement that it is
harmless still rests on reasoning alone. The negative check's difference lies in the power-up
cycles, so no check here shows a difference found after the reset sequence. The search covers 12 cycles, which is less than the 28 rows of
the shortest macro line, so a difference that needs more rows after a reset is not excluded.
Scan shift was not checked. The register files' own read-during-write behaviour is not used,
because any read word is allowed. The invariants of ``formal/lemmas.py`` were written for this
run. They are proved for ``line_read_enable_1``, and for ``payload_gate`` only their first 12
cycles on release 1.0 were checked. The clock
gate model is the project's own, an enable equal to ``ENA | SE``, and the kit's cell model was read
but not run. The fabric side's part of the claim rests on the argument above, not on a tool.
