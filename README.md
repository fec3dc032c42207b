# cibch_tx

`cibch_tx` is the transmit encoder of one 600G carrier in a coherent DSP, a continuously
interleaved BCH encoder in ASAP7 at 1.0 GHz with a speed grade at 1.2 GHz. Each cycle it takes a
706-bit payload word from the framer and sends a 768-bit row to the symbol mapper. A row carries
the new halves of two codewords of a shortened, extended, triple-error-correcting BCH code over
GF(2^10), and their old halves come from ten delay lines on fifteen 1R1W register files and two
flop lines. Control and status are on a 32-bit AHB-Lite port on its own clock. The block is
L-shaped, with the framer in a south-west notch. The base that a chip takes today is the release
1.4 spare-cell base `cibch_tx_1_4`, shown below, which carries 73 clusters of spare cells for
late changes by metal alone. `cibch_tx_eco_1_4` is its framer-growth ECO, which hands part of the
outline to the framer, `cibch_tx_1200` is the same function at 1.2 GHz, and `cibch_tx_rect` is a
rectangular derivative for a chip without a notch. Release 1.5.2 found a defect in the
core-bound handshake of every revision from release 1.1 (review row R1.5.2-1), so none of them is
signed off until a late change of the RTL fixes it. The release 1.6 fix of the handshake is
specified, reviewed and proved by the property check (runs F1 to F3), but no revision has been
built with it yet, and its netlist fails the four-state start-up check (review row R1.6-5).

![routed release 1.4 spare-cell base cibch_tx_1_4 from run V8, register files in green, the framer's notch at the lower left](runs/layout_1_4_small.png)

Every figure of this table comes from run V9, `make signoff RELEASE=1` on a clean clone of commit
`4ba742b`, whose record checks gave again every figure of `runs/signoff.csv` as run V8 had them
(`runs/release_1_5_2.rst`).

| Target | Specification or goal | `cibch_tx_1_4` (V9) | `cibch_tx_eco_1_4` (V9) | `cibch_tx_1200` (V9) | `cibch_tx_rect` (V9) |
|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | FAIL on the function checks (R1.5.2-1) | FAIL, the same | FAIL, the same, framer growth too | FAIL, the same |
| Core clock, setup | 1.0 GHz (grade 833 ps) at SS, extracted, 5% OCV | +55.2 ps | +55.2 ps | +39.1 ps | +66.9 ps |
| Hold | 8 ps uncertainty, FF, both modes | +1.7 ps | +1.7 ps | +2.4 ps | +1.6 ps |
| Scan shift | 100 MHz, 12 chains | +736.2 ps | +736.2 ps | +529.6 ps | +507.7 ps |
| Outline | L box at most 22,481 um2; rectangle at most 17,800 um2 | 170.964 x 131.490 um, notch 68.364 x 45.900 um | notch 68.364 x 59.130 um | as `cibch_tx_1_4` | 139.158 x 126.360 um, 17,584 um2 |
| Placed cells | at most 27,100 without the spares | 26,244 (27,339 with them) | same cells | 27,026 | 26,695 (27,790) |
| Hold buffers | at most 1,866 | 1,166 | 1,166 | 963 | 851 |
| Cell area | at most 4,651.7 um2 | 4,565.1 um2 | 4,565.1 um2 | 4,507.0 um2 | 4,614.1 um2 |
| Power at TT on the workload | at most 161.49 mW (grade reported) | 160.48 mW | 160.48 mW | 192.65 mW | 161.31 mW |
| Static IR drop | 3% per rail | 2.21% | 2.21% | 2.91% | 2.15% |
| Port registers | within the larger of 5% of the period and 30 ps | 25.2 ps | 25.3 ps | 29.9 ps | 18.5 ps |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Payload to row, throughput | at most 7 cycles, 706 bits a cycle | 4 cycles, 706 bits | 4 cycles, 706 bits | 4 cycles, 706 bits | 4 cycles, 706 bits |
| SLVT share | at most 32% | 0.27% | 0.27% | 3.92% | 4.10% |
| Regions after global route | none denser than the block | west arm 35.4% against 35.8% | 0.39 points below | 35.0% against 35.4% | band and channels open |
| Spare cells | every logic cell within 15 um of a cluster | 73 clusters, 13.74 um | same | none | 73 clusters, 13.72 um |
| Framer ECO | at most 15% of cells changed | | 0 cells changed, 737 nets rerouted | framer growth: 0 cells changed, 770 nets rerouted | |
| Function | testbench, gate-level simulation, coverage, mutants | handshake run fails (R1.5.2-1); coverage and mutants not measured | the same | the same at 0.833 ns | the same |

The metal-only revisions `cibch_tx_1_4_metal` and `cibch_tx_eco_1_4_metal` take 11 spares of the
1.4 base and of its framer growth and change 26 nets on V1 to V4 and M2 to M5 (setup +55.1 ps,
hold +1.7 ps, 160.48 mW in run V9). They are not signed off: the sign-off fails them on the
function checks as it fails every revision, and its frozen check on its M1 item (first row of the
table of open items).

## Release

This is release 1.5.2, whose release run is V9, `make signoff RELEASE=1` on a clean clone of
commit `4ba742b`. It changes the testbench alone: steerable late synchronizers, 34 directed
handshake cases and a constrained-random handshake run, written from the specification (run T3,
`runs/handshake_tests.rst`), and the interface completed for two sequences that it had left open.
The RTL, the constraints and every layout script are those of release 1.5.1, and V9 built every
layout figure of V8 again. Two of the new cases fail on the RTL of every revision from release
1.1: an ERRINJ write that ends with ERROR is carried out after a fabric reset and a short core
reset fall close together (review row R1.5.2-1). The RTL stays as released, and the fix will come
as a late change of its own.

The landing commit adds V9's record (`runs/release_1_5_2.rst`), this README and release 1.5.2 in
`doc/releases.rst`, and changes nothing that a check runs. The landing checks (`.ci/run` with an
empty `HOME` on a clean clone of `4ba742b`) passed 34 steps, 0 failed, in 7 minutes 27 s.

### Toward release 1.6

Release 1.6 is to fix the handshake by late changes on every revision that a chip can take. The
fix exists as a patch of the RTL, and none of the revisions does. Nothing here changes a
constraint or a layout script, so the layout figures above still stand.

- A property check of the handshake alone (`make handshake-safety`, `formal/handshake_safety/`,
  record `runs/handshake_safety.rst`) proves, without a bound on depth and for any order of the
  two clocks' edges, any reset of either domain and any synchronizer one edge late, that an
  access ending with ERROR leaves no effect in the core, one ending with OKAY has its effect
  once, and every access ends. Run F1: it fails the release 1.1 and 1.4 RTL with a take after an
  ERROR end, the kind of R1.5.2-1 (`make handshake-safety-released`, in CI), and it also finds an
  access that ends with OKAY without its own take after close fabric resets.
- Run F2 judged nine forms of the fix by the locked testbench and the check. One passes both.
- The fix (`eco/handshake_1_6/rtl.patch`, run F3) absorbs a fabric reset that finds the last
  fabric flag down and its return still up, and holds the core flag return low until the fabric
  flag falls. The specification was changed before the patch was committed, and its table was
  reviewed independently (review rows R1.6-5 to R1.6-7). On both functions the locked testbench passes, the property check
  proves the handshake, and the netlist is equivalent to the RTL. The netlist fails the
  four-state start-up check (R1.6-5), and three of its 42 mutants are killed by the property
  check but missed by the testbench (R1.6-3). Run F4 added the fix's bench cases, which catch two
  of them, one only with the late synchronizer model. The third differs only from power-up states
  that no bench can set.
- Run L1 committed a digest of each metal-only start (cells, places and wiring on every layer)
  and the check that stops a metal-only ECO on a start that differs (`make metal-start-digest`,
  record `runs/layout_digests.rst`). It failed once, as it must, on a start with one spare moved
  by a site.
- Not done: the fix's bench patch, the seven ECOs and their sign-off configurations, and release
  run V10.

The landing checks of this work (`.ci/run` with an empty `HOME` on a clean clone of `611b8e0`)
passed 39 steps, 0 failed, in 5 minutes 10 s.

## Closed and open

Nothing is signed off at release 1.5.2. Run V9 gave SIGNOFF FAIL with the release bars for all
nine configurations, on the bench, coverage, mutant and gate-level simulation checks alone, all
on the open rows of review row R1.5.2-1 below: `cibch_tx_1_2`, `cibch_tx_eco_1_2`,
`cibch_tx_1200`, `cibch_tx_eco_1200`, `cibch_tx_1_4`, `cibch_tx_eco_1_4` and `cibch_tx_rect`.
The two metal-only revisions also fail the frozen check's M1 item. Every other check passed on
every configuration, the record among them. Run V8 had signed off the first seven with the
release 1.5.1 testbench, which does not reach the failing sequences. Every row of
`signoff/pending`:

| Row | Figure | What it means |
|---|---|---|
| `cibch_tx*_1_4_metal:frozen:layer/M1` | 116 vias from M1 to M2 on 24 nets, all inside the cells' M1 pins | 'tool:' row: the frozen check counts each as an M1 change; `make metal-m1-check` stands in; V9 found the same with signoff 1.6d |
| `NAME:bench:run/test=handshake_sweep,reset=both,*` for every revision from release 1.1 | 2 of 34 cases fail, on the release 1.1 and 1.4 RTL (T3, V9) | the RTL defect of review row R1.5.2-1; waveforms in `runs/handshake_tests/` |
| `handshake_safety:released` | the property check fails the release 1.1 and 1.4 RTL: a take after an ERROR end, and an OKAY end without its own take after a fabric reset (F1) | the defects of R1.5.2-1 and of the fabric reset flag; the release 1.6 fix closes both in the RTL (F3), and no revision carries it yet |
| `fix_four_state:netlist` | the fixed netlist's STATUS reads stay unknown in 8 of 8 four-state simulations (F3) | review row R1.6-5: the absorbed reset reads two flops that no reset forces; no form that removes it passes the property check |
| `handshake_mutants_fix` | 1 of 42 mutants of the fixed RTL missed by the testbench and killed by the property check (F4), and 1 caught only with the late synchronizer model | review row R1.6-3: the first breaks a guarantee only from a free power-up state; the sign-off's mutant check runs without the late model |
| `NAME:coverage:run`, `NAME:mutants:run`, `NAME:gatesim:*/test=handshake_sweep,reset=both,*` | not measured, or the same failure on the netlists | follow from the row above; with the two cases left out, 100% of lines and branches and 29 of 30 and 19 of 20 mutants on every bench (`make signoff-passing-cases`, T3) |
| `rect_regions:band` | 39.27% against the block's 38.76% (R1) | the project's region check of the derivative after global route |
| `rect_regions:channel_*` | 52.0 to 61.6% against 38.76% (R1) | the same, for the eight channels |
| `handshake_mutant:fabric_flag_fall_acknowledge` | next access one `hclk` cycle shorter, inside its bound (T3) | a miss of the testbench that the interface's access-length range allows |
| `handshake_mutant:fabric_flag_return_acknowledge` | the same (T3) | a miss that the access-length range allows |
| `handshake_mutant:fabric_flag_return_request` | the same (T3) | a miss that the access-length range allows |
| `handshake_mutant:core_flag_return_request` | ERROR instead of OKAY right after a core reset (T3) | a miss that the free order right after a core reset allows, the case of review row R1.1-2 |
| `handshake_mutant:core_flag_fall_request` | OKAY instead of ERROR right after a core reset (T3) | a miss that the free order allows |
| `handshake_mutant:core_flag_fall_recorded` | differs only from a power-up state that no test sets (Q2) | a miss that the STATUS wait after a core reset allows |

The other 28 mutants of the handshake change are caught on the release 1.1 and 1.4 RTL, two of
them on 1.4 for the first time (`make handshake-mutants`, `handshake-mutants-1-4`). On the RTL with the
release 1.6 fix the six listed mutants are missed by the testbench again and pass the property
check on both functions, so they break none of its three properties there either (run F3). Both survivors
of the sign-off's mutant check are proved equivalent on every RTL version: L1.1's read enable held
at 1 (run Q1) and the payload gate's inverted reset term (run Q3). The proofs run with `make
mutant-proofs` and are recorded in `runs/survivor_proofs.rst` and `runs/handshake_proofs.rst`.

## Known weaknesses

- The RTL of every revision from release 1.1 can carry out an ERRINJ write that ended with ERROR (review row R1.5.2-1); no software workaround has been checked.
- After a fabric reset that follows the previous one closely, the fabric reset flag can fall on a stale return, and the next core-bound access can then end with OKAY on the acknowledge of a request that the reset cut short, without its own effect (run F1, property `okay_not_once`); the testbench has no case for it.
- The testbench misses six mutants of the handshake change, each inside a freedom of the interface at fixed clock periods; the searches for a sequence that breaks a guarantee are random, and the proofs cover `scan_en` at 0.
- `cibch_tx_rect` meets its power goal by 0.18 mW and its cell count by 405 cells, and its hold
  slack is +1.6 ps on a line's write enable into a register file (6 ps flow margin). The
  spare-cell revisions hold +1.7 ps there, and the grade +2.4 ps on an AHB-Lite input (3 ps margin).
- The grade's VDD drop leaves 0.6 mV of the 21 mV budget to the level above.
- The register files have typical-only timing and power views, so their paths and power are estimates.
- The timing models leave out the bounds between the clocks, and no top level was built with the views.
- The derivative departs from the plan in three measured places, and its final global route has 24
  gcell edges over their adjusted capacity, all within their tracks.

Every release's full list is in `doc/releases.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
model test, the sign-off's function checks of every RTL version, synthesis, every revision's flow
through placement with its early sign-off, floorplan, spare and equivalence checks, and the
project's own checks, and ends with a count of passed and failed steps. `make signoff` rebuilds
every revision from a clean checkout, signs each off and runs every own check, and
`make signoff RELEASE=1` applies the release bars (91 minutes in run V9). `make views` writes the
hand-off views of every revision (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of
each mode). `make mutant-proofs` runs the proofs of the mutants. Results go to `build/`, which may
be a link to a cache folder. `doc/make_targets.rst` lists every make target with what it builds
and checks.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with the ASAP7 kit and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Yosys with yosys-abc, Verilator and
Python 3.11. The tools for synthesis, place and route, simulation and equivalence, their versions
and which one runs each step are listed in `tools/README.rst`.
