# cibch_tx

`cibch_tx` is the transmit encoder of one 600G carrier: a continuously interleaved BCH encoder
in ASAP7 at 1.0 GHz. Each cycle it takes a 706-bit payload word from the framer and sends a
768-bit row to the symbol mapper. A row carries the new halves of two codewords of a shortened,
extended triple-error-correcting BCH code over GF(2^10). The old halves are 64-bit groups of
earlier rows held in ten delay lines on fifteen 1R1W register files and in two flop lines, so
every bit lies in two codewords. Control and status are on a 32-bit AHB-Lite port on its own
clock. The block is L-shaped, with the framer in a south-west notch.

![routed layout on the frozen outline](runs/layout_small.png)

Both revisions are **signed off**. The base: `make signoff` on a clean clone of commit `20989cd`
gave SIGNOFF PASS, and every check of the project's own passed (run F3 in `runs/`). The
framer-growth ECO, a script on that routed base: SIGNOFF PASS for `signoff/cibch_tx_eco.toml`
at commit `99b66c6` (run E1), with no cell added, moved or resized. Figures below come from F3
unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +58.6 ps (func, SS, extracted, 5% OCV) | F3 |
| Fabric clock | 400 MHz, asynchronous | met in the same run | F3 |
| Scan shift | 100 MHz, 12 chains | setup slack +727 ps; 12 chains (68 fabric flops, 561 or 562 core flops each) shifted through the final netlist in simulation | F3 |
| Hold | 8 ps uncertainty | +9.1 ps worst, both modes, FF | F3 |
| Throughput | 706 payload bits per cycle | 706 | F3 (workload run) |
| Payload to row | at most 7 cycles | 4 cycles | F3 |
| SLVT share | at most 32% of cells | 0.41% of the final netlist | F3 |
| Size | about 48,000 cells | 20,934 at synthesis, 28,454 placed with taps, fill and buffers | S2, F3 |
| Utilization of the L | 44% at RTL freeze | 43.3% placed, outline 170.964 x 131.490 um | F3 |
| Static IR drop | 3% per rail | 2.29% VDD, 1.99% VSS | F3 |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS clean | F3 |
| Power | | 161.3 mW at TT on the workload, 133.2 mW of it in the register files | F3 |
| ECO revision | every target at about 47% | 47.9% of the new L; setup +58.6 ps, hold +5.0 ps, drop 2.29%; 742 nets rerouted, 0 cells moved or resized | E1 |

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) with its own test.
- Full-size RTL (`rtl/`) at three parity stages, frozen as of commit `3d0b9d1`.
- Self-checking testbench (`tb/`): twelve runs, 100% of lines and branches, 29 of 30 mutants
  and 19 of 20 in control logic.
- Constraints for the func and shift modes (`constraints/`).
- Floorplan on the frozen outline, pins, macro banks, power grid, taps, scan, clock trees,
  routing, fill and GDS (`flow/`), and the hand-off views (`make views`).
- Static IR drop, after the grid fix at the register files (run F2).
- The framer-growth ECO (`eco/`, `make eco`, `signoff/cibch_tx_eco.toml`), signed off in run E1.
- The project's own checks: scan shift, four-state start-up, latency and loop, SLVT share,
  floorplan and strip net list.

Open (each stands in `signoff/pending` with its figure):
- The locked limits give a planned size of 96,000 cells, twice the requirements' 48,000.
- The west arm is placed denser than the block average (37.9% against 33.4%).

Known weaknesses:
- The four-cycle hold-off after a fabric reset, which keeps a stale acknowledge from ending the
  next access, holds only for `clk` periods up to 1.5 ns against `hclk` at 2.5 ns (review
  finding R14, open). The run `test=fabric_reset_sweep` passes at 1.5 ns and fails at 4 ns.
- The register files are clocked 38 to 100 ps ahead of the flops at SS but only 14 to 51 ps at
  FF, and the final database of run R1 held 3,957 hold buffers, most on scan and payload-port
  paths.
- The register files have typical-only timing and power views, so their paths and power are
  estimates.
- Setup slack fell by 37 ps with the grid fix for the static drop (runs F1 and F2), and the
  cause was not traced. Nothing in the flow checks that the four added M9 straps over the 64x64
  register files exist.
- The block's static drop leaves about 5 mV of the 21 mV limit to the level above.
- The ECO's hold margin on the payload inputs is thin (+5.0 ps at FF), because the moved pins
  shorten the payload wires. No hand-off views are written for the ECO outline yet, and
  `make signoff` with the ECO included has not been run from a clean clone as one command (the
  ECO's sign-off ran on the build of run F3).

## Building and testing

The test command is `make ci`. It runs the model test, the function checks of the sign-off
command (lock, design, bench, coverage, mutants), synthesis, the layout flow through placement,
the scan shift, four-state and latency checks, the equivalence proof of the placed netlist, the
early sign-off on the placed design and the floorplan check, and ends with a count of passed and failed steps. `make place` builds the
placed design alone, and `make picture` draws it. `make signoff` rebuilds everything from a
clean checkout to GDS, writes the hand-off views and runs the sign-off command and the
project's own checks; it takes about 23 minutes.

Results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with the ASAP7 kit
and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3.11. The
tools for synthesis, place and route, simulation and equivalence, their versions and which one
runs each step are listed in `tools/README.rst`.
