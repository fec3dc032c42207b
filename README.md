# cibch_tx

`cibch_tx` is the transmit encoder of one 600G carrier in a coherent DSP, a continuously
interleaved BCH encoder in ASAP7 at 1.0 GHz with a speed grade at 1.2 GHz. Each cycle it takes a
706-bit payload word from the framer and sends a 768-bit row to the symbol mapper. A row carries
the new halves of two codewords of a shortened, extended, triple-error-correcting BCH code over
GF(2^10), and their old halves come from ten delay lines on fifteen 1R1W register files and two
flop lines. Control and status are on a 32-bit AHB-Lite port on its own clock. The block is
L-shaped, with the framer in a south-west notch, and a rectangular derivative serves a chip
without a notch. Release 1.6 fixes a defect of the core-bound register handshake (review row
R1.5.2-1) by a late change on each of the seven revisions that a chip can take: a functional ECO
on the two release 1.2 layouts and the two 1.2 GHz layouts, and a metal-only ECO on the spares of
the two release 1.4 metal-only layouts and of the derivative. Each `_eco` revision is the
framer-growth ECO that hands part of the outline to the framer.

![routed release 1.4 spare-cell base cibch_tx_1_4 from run V8, the start of the metal-only revisions, register files in green, the framer's notch at the lower left](runs/layout_1_4_small.png)

The metal-only fix takes eight spares beside the AHB-Lite slave (`runs/spares_taken_1_6_metal.png`).

Every figure of this table comes from run V10, `make signoff RELEASE=1 SIGNOFF_1_5=1` on a clean
clone of commit `df9dd2f` (`runs/release_1_6.rst`), but the four-state row, which comes from run
F6, the twelve-run check of commit `09a23a0` on the same seven netlists rebuilt
(`runs/four_state_mend.rst`).

| Target | Specification or goal | `cibch_tx_1_6` | `cibch_tx_1200_1_6` | `cibch_tx_1_6_metal` | `cibch_tx_rect_1_6` |
|---|---|---|---|---|---|
| Start and change | | `cibch_tx_1_2`, functional ECO: 5 gates added, 2 removed | `cibch_tx_1200`, the same | `cibch_tx_1_4_metal`, metal-only: 8 spares, 17 nets on V1 to V4 and M2 to M5 | `cibch_tx_rect`, metal-only: 8 spares, 16 nets |
| Sign-off with the release bars | SIGNOFF PASS | PASS, and `cibch_tx_eco_1_6` PASS | PASS, and `cibch_tx_eco_1200_1_6` PASS | FAIL on the frozen M1 item alone ('tool:' row), and `cibch_tx_eco_1_6_metal` the same | FAIL on the frozen M1 item alone ('tool:' row) |
| Core clock, setup | 1.0 GHz (grade 833 ps) at SS, extracted, 5% OCV | +69.8 ps (framer growth +55.5 ps) | +39.1 ps | +55.1 ps | +66.9 ps |
| Hold | 8 ps uncertainty, FF, both modes | +2.5 ps (+2.7 ps) | +2.3 ps | +1.7 ps | +1.6 ps |
| Scan shift | 100 MHz, 12 chains | +708.8 ps | +529.6 ps | +695.7 ps | +506.5 ps |
| Placed cells | at most 27,100 (without spares) | 25,854 | 27,029 | 26,244 | 26,695 |
| Hold buffers | at most 1,866 | 924 | 963 | 1,166 | 851 |
| Cell area | at most 4,651.7 um2 | 4,403.2 um2 | 4,507.3 um2 | 4,565.1 um2 | 4,614.1 um2 |
| Power at TT on the workload | at most 161.49 mW (grade reported) | 160.06 mW | 192.65 mW | 160.48 mW | 161.31 mW |
| Static IR drop | 3% per rail | 2.21% | 2.91% | 2.21% | 2.15% |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Function | testbench, gate-level simulation, coverage, mutants | all pass; 100% of lines and branches, 96.7% and 95% of mutants | the same at 0.833 ns | the same, release 1.4 function | the same |
| Handshake property check | proved without a bound on depth | proved (56 s) | same RTL | proved (64 s) | same RTL |
| Four-state start-up of the netlist | no control output unknown after reset | fails 12 of 12 (R1.6-5) | fails 12 of 12 | fails 12 of 12 | fails 12 of 12 |

The framer-growth revisions have their base's figures but setup and hold of `cibch_tx_eco_1_6`
above; the outlines, pins and port budgets of all seven are those of their starts
(`doc/integration.rst`).

## Release

This is release 1.6, whose release run is V10 (above). It brings the handshake fix of
`eco/handshake_1_6/rtl.patch` to every revision: a fabric reset that finds the fabric reset flag
down and its synchronized return still up is absorbed, and the core flag return stays low until
the fabric flag has fallen, so no return rises again from a stale copy of an old core flag. The
patch changes `u_ahb` alone and adds no register. The property check of the handshake
(`make handshake-safety-fix`, `formal/handshake_safety/`) proves it on both functions without a
bound on depth, for any order of the two clocks' edges, any reset of either domain and any
synchronizer one edge late, and it fails the release 1.1 and 1.4 RTL with a take after an ERROR
end, trace kept (`runs/handshake_safety.rst`). The ECOs are run F5 (`runs/fix_eco_1_6.rst`), and
the configurations that release 1.6 supersedes are still built as their starts and are signed
off only with `SIGNOFF_1_5=1`. Which revision a chip takes, and what changes for it, is in
`doc/integration.rst`, section Release 1.6.

Since V10 the RTL, the layouts and every sign-off configuration are unchanged, so V10's verdicts
and figures stand. The later commits correct seven statements of the interface specification,
the specification and the integration notes, give CI the sign-off's function checks of the
release 1.6 RTL of both functions and the early sign-off and equivalence of the release 1.4
spare-cell placement, and extend the four-state start-up check to twelve runs that list every
unknown control output (run F6). Run M2 judged 141 more RTL forms against the property check
and a four-state start-up check of the handshake modules alone that is now kept in the tree and
in CI (`make handshake-four-state-part`, `runs/four_state_mend.rst`); none passed both. Run M3
judged 11 more forms, with a force of the core's return that follows the fabric reset, a reset
notice that the core echoes, or a count of edges before a return is read, and none passed both
either. The landing checks (`.ci/run` with an empty `HOME` on a clean
clone of `0f62fba`) passed 44 steps, 0 failed, in 7 minutes 0 s.

## Closed and open

Signed off with the release bars in run V10: `cibch_tx_1_6`, `cibch_tx_eco_1_6`,
`cibch_tx_1200_1_6` and `cibch_tx_eco_1200_1_6` (SIGNOFF PASS). The three metal-only revisions,
`cibch_tx_1_6_metal`, `cibch_tx_eco_1_6_metal` and `cibch_tx_rect_1_6`, pass every check but the
frozen check's M1 item, whose row starts with 'tool:', so they are not signed off; the project's
M1 check stands in and finds every changed via inside a cell's M1 pin. That item, run again on
`cibch_tx_1_6_metal` with the installed sign-off (1.6d) three times after V10, failed each time on the same 16 nets, with 13 of the check's 14 items passing. The nine configurations
that release 1.6 supersedes fail as in run V9, on the function checks of review row R1.5.2-1,
and the release 1.4 metal-only ones also on the M1 item; their record checks passed, so every
layout figure of V9 came out again. Of the project's own checks in V10, the four-state start-up
of all seven release 1.6 netlists fails (review row R1.6-5, open, and again with twelve runs in
run F6), as do the mutant scripts of the handshake (listed misses and the fix's open mutants)
and the release 1.4 RTL's bench run of R1.5.2-1. No RTL change that would mend R1.6-5 passed the
property check (runs M1 to M3, 205 forms), so the release 1.6 layouts are unchanged, and review
row R1.6-5 stays open.

Every row of `signoff/pending`:

| Row | Figure | What it means |
|---|---|---|
| `cibch_tx*_1_6_metal:frozen:layer/M1`, `cibch_tx_rect_1_6:frozen:layer/M1` | 76 vias from M1 to M2 on 16 nets (63 on the derivative), all inside the cells' M1 pins (F5) | 'tool:' row, tried again with signoff 1.6d: the frozen check counts each as an M1 change; `make metal-m1-check` stands in |
| `fix_four_state:netlist` | `hresp`, `hreadyout` and `hrdata` unknown from the first core-bound access in 12 of 12 four-state simulations of the fixed synthesis and of each of the seven release 1.6 netlists (F6) | review row R1.6-5: the absorbed reset reads two flops that no reset forces; two-state runs from random starts pass, and none of 205 forms both defines the loops at power-up and passes the property check (M1 to M3) |
| `handshake_mutants_fix` | 1 of 42 mutants of the fixed RTL missed by the testbench and killed by the property check, and 1 caught only with the late synchronizer model (F4) | review row R1.6-3: the first breaks a guarantee only from a free power-up state; the sign-off's own mutant check passes on both fixed functions (F5) |
| `handshake_safety:released` | the property check fails the release 1.1 and 1.4 RTL: a take after an ERROR end, and an OKAY end without its own take after a fabric reset (F1) | the defects of R1.5.2-1 and of the fabric reset flag, closed in release 1.6 and left in the superseded revisions |
| `NAME:bench`, `coverage`, `mutants` and `gatesim` rows of every revision that release 1.6 supersedes | 2 of 34 handshake cases fail on the release 1.1 and 1.4 RTL (T3, V9, V10) | the RTL defect of review row R1.5.2-1; these configurations are signed off only with `SIGNOFF_1_5=1` |
| `cibch_tx*_1_4_metal:frozen:layer/M1` | 116 vias on 24 nets inside the cells' M1 (V9, V10) | the same 'tool:' row for the release 1.4 metal-only revisions |
| `rect_regions:band` | 39.27% against the block's 38.76% (R1) | the project's region check of the derivative after global route |
| `rect_regions:channel_*` | 52.0 to 61.6% against 38.76% (R1) | the same, for the eight channels |
| six `handshake_mutant:` rows | the testbench misses them on the release 1.1, 1.4 and fixed RTL, and the property check passes them on the fixed RTL (T3, F3) | each lies inside a freedom of the interface at fixed clock periods |

## Known weaknesses

- A gate-level simulation that starts every flop unknown sees the block's `hresp`, `hreadyout`
  and `hrdata` unknown from its first core-bound access after the power-up reset (review row
  R1.6-5), so an unknown `hreadyout` reaches the shared bus. A chip's four-state simulation must
  start the block's flops at 0 or 1. Every form tried within the plan's rules (synchronous resets,
  level crossings, any order of the two clocks' edges) fails the property check or leaves the
  loops unknown, and the two forces left, a count of edges of a long reset or a force of both
  loops at once from both resets, need a bound on the clock ratio or flops with an asynchronous
  set and reset, which the plan excludes (run M3).
- One mutant of the fix (absorbed reset: return may rise) is killed only by the property check,
  and one only with the late synchronizer model (review row R1.6-3).
- The property check leaves out scan, the datapath, held data values, other registers, ERRINJ
  positions above 767, clock-gate glitches and metastability beyond one late edge.
- The testbench misses six mutants of the handshake, each inside a freedom of the interface at
  fixed clock periods; the searches for a sequence that breaks a guarantee are random, and the
  proofs cover `scan_en` at 0.
- `cibch_tx_rect_1_6` meets its power goal by 0.18 mW, and its hold slack is +1.6 ps on a line's
  write enable into a register file. The metal-only L revisions hold +1.7 ps there, and the
  grade +2.3 ps.
- The grade's VDD drop leaves 0.6 mV of the 21 mV budget to the level above.
- The register files have typical-only timing and power views, so their paths and power are estimates.
- The timing models leave out the bounds between the clocks, and no top level was built with the views.
- The derivative departs from the plan in three measured places, and its final global route has 24
  gcell edges over their adjusted capacity, all within their tracks.

Every release's full list is in `doc/releases.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
model test, the sign-off's lock, design, bench, coverage and mutant checks on the release 1.6 RTL
of both functions (`cibch_tx_1_6` and `cibch_tx_1_6_metal`), the same checks on the release 1.0,
1.1 and grade RTL and the lock, design and bench checks on the release 1.4 and derivative RTL,
synthesis, the flow of every placed revision through placement with its early sign-off,
floorplan and equivalence checks (and the spare checks where it has spares), and the project's
own checks, among them the property check of the handshake and the four-state start-up of the
handshake modules alone (which passes the release 1.1 and 1.4 RTL and expects the release 1.6 RTL
to fail, review row R1.6-5), and ends with a count of passed and failed steps. CI places no ECO revision: the
release 1.6 layouts and the framer-growth ECOs are built only by `make signoff`. `make signoff` rebuilds
every revision from a clean checkout, signs each off and runs every own check, and
`make signoff RELEASE=1` applies the release bars, and `SIGNOFF_1_5=1` adds the configurations
that release 1.6 supersedes (2 hours 40 minutes in run V10). `make views-fix` writes the
hand-off views of every release 1.6 revision, and `make views` those of the earlier ones (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of
each mode). `make mutant-proofs` runs the proofs of the mutants. Results go to `build/`, which may
be a link to a cache folder. `doc/make_targets.rst` lists every make target with what it builds
and checks.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with the ASAP7 kit and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Yosys with yosys-abc, Verilator and
Python 3.11. The tools for synthesis, place and route, simulation and equivalence, their versions
and which one runs each step are listed in `tools/README.rst`.
