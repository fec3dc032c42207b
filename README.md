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
rectangular derivative for a chip without a notch.

![routed release 1.4 spare-cell base cibch_tx_1_4 from run V8, register files in green, the framer's notch at the lower left](runs/layout_1_4_small.png)

Every figure of this table comes from run V8, `make signoff RELEASE=1` on a clean clone of commit
`80df145`, which gave again every figure of `runs/signoff.csv`, those of the L revisions as run
V7 recorded them and the derivative's as its sign-off run R1 did.

| Target | Specification or goal | `cibch_tx_1_4` (V8) | `cibch_tx_eco_1_4` (V8) | `cibch_tx_1200` (V8) | `cibch_tx_rect` (V8) |
|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | PASS | PASS | PASS, framer growth too | PASS |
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
| Function | testbench, gate-level simulation, coverage, mutants | pass | pass | pass at 0.833 ns | pass |

The metal-only revisions `cibch_tx_1_4_metal` and `cibch_tx_eco_1_4_metal` take 11 spares of the
1.4 base and of its framer growth and change 26 nets on V1 to V4 and M2 to M5 (setup +55.1 ps,
hold +1.7 ps, 160.48 mW in run V8). They are not signed off, because the sign-off's frozen check
fails them on its M1 item (first row of the table of open items).

## Release

This is release 1.5.1. Every layout figure comes from run V8 on commit `80df145`. The commits
after it change no layout: `2cab800` adds the picture above (`make picture-readme`), `e9b00b8`
removes trial knobs from the derivative's floorplan script, whose placed and routed DEFs were
built again equal to V8's byte for byte (run P14), `94bf8a0`, `37988c6`, `40bd5c1` and `68e6b61` add
the proofs of the surviving mutants (runs Q1 to Q3), and the landing commit moves the release
history to `doc/releases.rst` and the make targets to `doc/make_targets.rst`.

| Revision | Release | What it is |
|---|---|---|
| `cibch_tx`, `cibch_tx_eco` | 1.0 | first implementation and its framer growth (run V1) |
| `cibch_tx_handshake`, `cibch_tx_eco_handshake` | 1.1 | core-bound handshake fixed by a functional ECO on both (run V2) |
| `cibch_tx_1_2`, `cibch_tx_eco_1_2` | 1.2 | new layout of the 1.1 function with hold and power recovered (run V3) |
| `cibch_tx_1200`, `cibch_tx_eco_1200` | 1.3, 1.3.1 | 1.2 GHz grade of the 1.1 function (runs V4 and V5) |
| `cibch_tx_1_4`, `cibch_tx_eco_1_4` | 1.4 | 1.1 function with 73 spare-cell clusters (run V7) |
| `cibch_tx_1_4_metal`, `cibch_tx_eco_1_4_metal` | 1.4 | two late changes by metal alone on the spare-cell revisions (run V7) |
| `cibch_tx_rect` | 1.5 | rectangular derivative of the metal-only function (runs R1 and V8) |

## Closed and open

Signed off (SIGNOFF PASS with the release bars in run V8): the four revisions of the table, the
grade's framer growth, and `cibch_tx_1_2` and `cibch_tx_eco_1_2`. Not signed off: the two
metal-only revisions, SIGNOFF FAIL with the release bars on the first row below alone. Every row
of `signoff/pending`:

| Row | Figure | What it means |
|---|---|---|
| `cibch_tx*_1_4_metal:frozen:layer/M1` | 116 vias from M1 to M2 on 24 nets, all inside the cells' M1 pins | 'tool:' row: the frozen check counts each as an M1 change; `make metal-m1-check` stands in; run N4 found the same with signoff 1.6d |
| `rect_regions:band` | 39.27% against the block's 38.76% (R1) | the project's region check of the derivative after global route |
| `rect_regions:channel_*` | 52.0 to 61.6% against 38.76% (R1) | the same, for the eight channels |
| `handshake_mutant:fabric_flag_fall_acknowledge` | differs with a late synchronizer in 25 `clk` and 21 `hclk` edges (Q2) | a miss of the testbench, shown by proof |
| `handshake_mutant:fabric_flag_return_acknowledge` | differs in 24 and 20 edges (Q2) | a miss of the testbench |
| `handshake_mutant:fabric_flag_return_request` | differs in 49 and 49 edges after a long power-up reset (Q2) | a miss of the testbench |
| `handshake_mutant:core_flag_return_request` | differs in 19 and 20 edges (Q2) | a miss of the testbench, the case of review row R1.1-2 |
| `handshake_mutant:core_flag_fall_request` | differs in 46 and 40 edges after a long power-up reset (Q2) | a miss of the testbench |
| `handshake_mutant:core_flag_fall_recorded` | differs in 12 and 7 edges after the shortest power-up reset (Q2) | a miss of the testbench |

Both survivors of the sign-off's mutant check are proved equivalent on every RTL version: L1.1's
read enable held at 1 (run Q1) and the payload gate's inverted reset term (run Q3). The proofs run
with `make mutant-proofs` and are recorded in `runs/survivor_proofs.rst` and
`runs/handshake_proofs.rst`.

## Known weaknesses

- The testbench misses six mutants of the handshake change (above), and the proofs cover `scan_en` at 0.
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
`make signoff RELEASE=1` applies the release bars (86 minutes in run V8). `make views` writes the
hand-off views of every revision (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of
each mode). `make mutant-proofs` runs the proofs of the mutants. Results go to `build/`, which may
be a link to a cache folder. `doc/make_targets.rst` lists every make target with what it builds
and checks.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with the ASAP7 kit and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Yosys with yosys-abc, Verilator and
Python 3.11. The tools for synthesis, place and route, simulation and equivalence, their versions
and which one runs each step are listed in `tools/README.rst`.
