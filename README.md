# cibch_tx

`cibch_tx` is the transmit encoder of one 600G carrier in a coherent DSP, a continuously
interleaved BCH encoder in ASAP7 at 1.0 GHz with a speed grade at 1.2 GHz. Each cycle it takes a
706-bit payload word from the framer and sends a 768-bit row to the symbol mapper. A row carries
the new halves of two codewords of a shortened, extended, triple-error-correcting BCH code over
GF(2^10), and their old halves come from ten delay lines on fifteen 1R1W register files and two
flop lines. Control and status are on a 32-bit AHB-Lite port on its own clock. The block is
L-shaped, with the framer in a south-west notch, and a rectangular derivative serves a chip
without a notch. Release 1.6 fixes a defect of the core-bound register handshake (review row
R1.5.2-1) and, from release 1.6.1, adds the joint reset, which defines the handshake from an
unknown power-up state (review row R1.6-5). Both come as one functional ECO on each of the seven
revisions that a chip can take: the two release 1.2 layouts, the two 1.2 GHz layouts, the two
release 1.4 metal-only layouts and the derivative. Each `_eco` revision is the framer-growth ECO
that hands part of the outline to the framer.

![routed release 1.4 spare-cell base cibch_tx_1_4 from run V8, the start of the spare-cell revisions, register files in green, the framer's notch at the lower left](runs/layout_1_4_small.png)

The ECO places its cells beside the AHB-Lite slave and the core control, shown on
`cibch_tx_1_6_metal` in `runs/eco_cells_1_6_metal.png` (run F7).

Every figure of this table comes from run F7, the working build of commit `2063dce` with one
sign-off run of each configuration with the release bars (`runs/fix_eco_joint_reset.rst`). No
clean-clone release run was made for release 1.6.1.

| Target | Specification or goal | `cibch_tx_1_6` | `cibch_tx_1200_1_6` | `cibch_tx_1_6_metal` | `cibch_tx_rect_1_6` |
|---|---|---|---|---|---|
| Start and change | | `cibch_tx_1_2`, functional ECO: 18 registers replaced, 96 cells added, 3 removed | `cibch_tx_1200`, 81 added, 3 removed | `cibch_tx_1_4_metal`, 100 added, 2 removed | `cibch_tx_rect`, 104 added, 2 removed |
| Sign-off with the release bars | SIGNOFF PASS | PASS, and `cibch_tx_eco_1_6` PASS | PASS, and `cibch_tx_eco_1200_1_6` PASS | PASS, and `cibch_tx_eco_1_6_metal` PASS | PASS |
| Core clock, setup | 1.0 GHz (grade 833 ps) at SS, extracted, 5% OCV | +69.8 ps (framer growth +55.5 ps) | +38.0 ps | +55.0 ps | +66.9 ps |
| Hold | 8 ps uncertainty, FF, both modes | +2.5 ps (+2.8 ps) | +8.9 ps | +1.7 ps | +1.7 ps |
| Scan shift | 100 MHz, 12 chains | +708.2 ps | +527.9 ps | +696.5 ps | +502.8 ps |
| Placed cells | at most 27,100 (without spares) | 25,944 | 27,104 | 26,342 | 26,797 |
| Hold buffers | at most 1,866 | 958 | 982 | 1,190 | 880 |
| Cell area | at most 4,651.7 um2 | 4,409.6 um2 | 4,513.3 um2 | 4,572.3 um2 | 4,621.5 um2 |
| Power at TT on the workload | at most 161.49 mW (grade reported) | 160.06 mW | 192.65 mW | 160.48 mW | 161.31 mW |
| Static IR drop | 3% per rail | 2.21% | 2.91% | 2.21% | 2.15% |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| Function | testbench, gate-level simulation, coverage, mutants | all pass; 100% of lines and 100% of branches, 93.3% and 95% of mutants | the same at 0.833 ns | the same, release 1.4 function | the same |
| Handshake property check | proved without a bound on depth | proved (100.6 s, run M4) | same RTL | proved (94.3 s) | same RTL |
| Four-state start-up of the netlist | no control output unknown after reset, an OKAY in each run | passes 12 of 12 | passes 12 of 12 | passes 12 of 12 | passes 12 of 12 |

The framer-growth revisions have their base's figures but setup and hold of `cibch_tx_eco_1_6`
above; the outlines, pins and port budgets of all seven are those of their starts
(`doc/integration.rst`).

## Release

This is release 1.6.1, whose sign-off run is F7 (above). It brings the handshake fix of
`eco/handshake_1_6/rtl.patch` and the joint reset of `eco/handshake_1_6/four_state.patch` to every
revision. A fabric reset that finds the fabric reset flag down and its synchronized return still
up is absorbed, and the core flag return stays low until the fabric flag has fallen, so no return
rises again from a stale copy of an old core flag. While the core reset is on and an `hclk` edge
has seen `hresetn` low, the joint reset forces the 18 registers of both flag loops and of the
request and acknowledge crossings, asynchronously, to the state that a long reset of both domains
leaves, so the specified power-up reset defines the handshake at any clock ratio. The registers
are DFFASRHQNx1 flops, each on its scan chain through a multiplexer, and `scan_en` holds the
force off. The property check of the handshake (`make handshake-safety-fix`,
`formal/handshake_safety/`) proves the fix and the joint reset on both functions without a bound
on depth, for any order of the two clocks' edges, any reset of either domain, a joint reset that
begins and ends between any two edges, and any synchronizer one edge late, and it fails the
release 1.1 and 1.4 RTL with a take after an ERROR end (`runs/handshake_safety.rst`,
`runs/four_state_mend.rst`). The spares hold no flop with an asynchronous set and clear, so the
spare-cell revisions take the functional ECO too. The configurations that release 1.6 supersedes
are still built as their starts and are signed off only with `SIGNOFF_1_5=1`. Which revision a
chip takes, and what changes for it, is in `doc/integration.rst`, section Release 1.6.

The landing checks (`.ci/run` with an empty `HOME` on a clean clone of `d87bca7`) passed
44 steps, 0 failed, in 8 minutes 42 s.

## Closed and open

Signed off with the release bars in run F7: `cibch_tx_1_6`, `cibch_tx_eco_1_6`,
`cibch_tx_1200_1_6`, `cibch_tx_eco_1200_1_6`, `cibch_tx_1_6_metal`, `cibch_tx_eco_1_6_metal` and
`cibch_tx_rect_1_6` (SIGNOFF PASS). These of the project's own checks ran on the same build and
passed on all seven: the twelve four-state start-up runs, each with a core-bound OKAY, the scan
shift through every chain, the equivalence of each final netlist with its synthesis, the SLVT
share, the hold buffer count, the floorplan against the start and, on the spare-cell revisions,
the spare check (`runs/fix_eco_joint_reset.rst`). The testbench, the handshake sweeps with the
release 1.6 cases and the property check pass on the RTL of both functions (run M4), where the
handshake mutants were judged too. The latency runs and the path excerpts of `make signoff` were
not run for release 1.6.1. Review row R1.6-5 is closed. The testbench misses 17 of the 57 handshake mutants
of the fixed RTL, listed in the pending row `handshake_mutants_fix`. The configurations that
release 1.6 supersedes were not signed off in F7; they failed in run V10 on the function checks
of review row R1.5.2-1. The 'tool:' row of the release 1.4 metal-only revisions was tried again:
`signoff run signoff/cibch_tx_1_4_metal.toml --only frozen` with signoff 1.6d is still open on
the M1 item alone, on 24 nets, with 13 of 14 items passing.

Every row of `signoff/pending`:

| Row | Figure | What it means |
|---|---|---|
| `handshake_mutants_fix` | 17 of 57 mutants of the fixed RTL missed by the testbench on the release 1.1 function: the six listed ones, one that only the four-state check of the modules kills, five that only the property check kills, five that pass both (M4) | review row R1.6-3; the sign-off's own mutant draw passes on both fixed functions (F7) |
| `handshake_safety:released` | the property check fails the release 1.1 and 1.4 RTL: a take after an ERROR end, and an OKAY end without its own take after a fabric reset (F1) | the defects of R1.5.2-1 and of the fabric reset flag, closed in release 1.6 and left in the superseded revisions |
| `NAME:bench`, `coverage`, `mutants` and `gatesim` rows of every revision that release 1.6 supersedes | 2 of 34 handshake cases fail on the release 1.1 and 1.4 RTL (T3, V9, V10) | the RTL defect of review row R1.5.2-1; these configurations are signed off only with `SIGNOFF_1_5=1` |
| `cibch_tx*_1_4_metal:frozen:layer/M1` | 116 vias on 24 nets inside the cells' M1 (V9, V10, and open again with signoff 1.6d in this release) | 'tool:' row for the release 1.4 metal-only revisions: the frozen check counts each such via as an M1 change; `make metal-m1-check` stands in |
| `rect_regions:band` | 39.27% against the block's 38.76% (R1) | the project's region check of the derivative after global route |
| `rect_regions:channel_*` | 52.0 to 61.6% against 38.76% (R1) | the same, for the eight channels |
| six `handshake_mutant:` rows | the testbench misses them on the release 1.1, 1.4 and fixed RTL, and the property check passes them on the fixed RTL (T3, F3) | each lies inside a freedom of the interface at fixed clock periods |

The release 1.6 metal-only ECO scripts (`eco/handshake_1_6/metal.tcl` and its helpers) are no
longer part of the build. They stay in the tree and run at commit `5928e9c`.

## Known weaknesses

- The joint reset is the AND of two registers of different clocks. A core reset that begins at
  the instant the registered fabric reset ends can give a runt pulse that forces only some of the
  18 registers (review row R1.6-8).
- The testbench misses 17 of the 57 handshake mutants of the fixed RTL. Five of them, among them
  three of the joint reset, pass the property check and the four-state check too and were not
  analysed further (pending row `handshake_mutants_fix`).
- The property check leaves out scan, the datapath, held data values, other registers, ERRINJ
  positions above 767, clock-gate glitches and metastability beyond one late edge.
- The six listed handshake mutants lie inside freedoms of the interface at fixed clock periods;
  the searches for a sequence that breaks a guarantee are random, and the proofs cover `scan_en`
  at 0.
- No clean-clone release run was made for release 1.6.1. F7 built the seven ECOs on starts
  rebuilt in the working tree, each spare-cell start passing its committed digest.
- `cibch_tx_rect_1_6` meets its power goal by 0.18 mW, and its hold slack is +1.7 ps.
- The grade's VDD drop leaves little of the 21 mV budget to the level above (2.91%).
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
handshake modules alone (which passes the release 1.1, 1.4 and 1.6 RTL and must fail the release
1.6 fix without its joint reset), and ends with a count of passed and failed steps. CI places no ECO revision: the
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
