# cibch_tx

`cibch_tx` is the transmit encoder of one 600G carrier: a continuously interleaved BCH encoder
in ASAP7 at 1.0 GHz, with a speed grade at 1.2 GHz. Each cycle it takes a 706-bit payload word
from the framer and sends a 768-bit row to the symbol mapper. A row carries the new halves of two
codewords of a shortened, extended triple-error-correcting BCH code over GF(2^10). The old halves
are 64-bit groups of earlier rows held in ten delay lines on fifteen 1R1W register files and in
two flop lines, so every bit lies in two codewords. Control and status are on a 32-bit AHB-Lite
port on its own clock. The block is L-shaped, with the framer in a south-west notch. Release 1.4
adds a base that carries spare cells and makes two late changes of the function on it by metal
alone.

![routed release 1.4 spare-cell base, register files in green, the framer's notch at the lower left](runs/layout_1_4.png)

**Release 1.5.** `cibch_tx_rect` is a rectangular derivative of the release 1.4 function (that of
the metal-only revisions) for a second chip, which places the framer against the block's west
edge and has no room for a notch. It is a new implementation at 1.0 GHz on 139.158 x 126.360 um
(17,584 um2 against the locked bound of 17,800 um2), laid out from the patched RTL's own synthesis
with the release 1.2 flow and release 1.4's spare cells, and the outline was sized by region
density from its own routed trial (`doc/spec.rst`, section Rectangular derivative; trials P1 to
P13 in `runs/layout_rect.rst`). `make signoff RELEASE=1` on a clean clone of commit `80df145`
(run V8, `runs/release_1_5.rst`) gave SIGNOFF PASS with the release bars for `cibch_tx_rect`, with
every figure as its sign-off run R1 recorded, and rebuilt every earlier revision with the verdicts
and recorded figures of run V7 (both metal-only revisions still SIGNOFF FAIL on the open frozen M1
item below), 141 of 143 steps in 86 minutes. Two items of the project's region check stay open in
`signoff/pending`: the band between the banks and the eight channels end denser than the block
after global route. The commits after `80df145` change documents and run records only. The
release 1.5 table's figures come from run V8 (the same as R1's), and the comparison column and
the table further down from run V7, which V8 reproduced.

![routed release 1.5 derivative, register files in green, the row band at the right](runs/layout_rect.png)

| Target | Specification or goal | `cibch_tx_rect` (runs R1 and V8) | 1.4 spare-cell base (run V7) |
|---|---|---|---|
| Core clock | 1.0 GHz at SS | setup slack +66.9 ps (func, SS, extracted, 5% OCV); worst path `u_sequencer.read_row[1]` to `g_lane[1].u_parity.old_partial[16]` | +55.2 ps |
| Hold | 8 ps uncertainty, FF, both modes | +1.6 ps (a line's write enable into a register file) | +1.7 ps |
| Die area | at most 17,800 um2 | 17,584 um2, 139.158 x 126.360 um | L, box 22,480 um2 |
| Placed cells | at most 27,100 without the spares | 26,695 (27,790 with the 73 clusters) | 26,244 (27,339) |
| Hold buffers | at most 1,866 | 851, 14 of them on the spares' chain links (837 without) | 1,166 (1,151) |
| Cell area | at most 4,651.7 um2 | 4,614.1 um2 | 4,565.1 um2 |
| Power | at most 161.49 mW at TT on the workload | 161.31 mW | 160.48 mW |
| Port registers | within the larger of 5% of the period and 30 ps of the mean | 18.5 ps (bar 50) | 25.2 ps |
| Static IR drop | 3% per rail | 2.15% | 2.21% |
| DRC, LVS, routing | clean | 0 DRC and router violations, LVS clean | same |
| Utilization | reported on the routed layout | 50.33% (4,731.0 um2 of cells, spares and taps, 4,119.8 um2 of macros) | 45.47% of the L |
| Regions after global route | none denser than the block (38.76%) | west column 20.86%, row band 38.54%; band 39.27% and channels 52.0 to 61.6% open | west arm 35.4% against 35.8% |
| Spares | every logic cell within 15 um of a cluster, ties, chains, count; fails with a channel cluster out | 73 clusters, 13.72 um; 28.94 um without cluster 3 | 73 clusters, 13.74 um |
| Floorplan | the derivative's pin sides, keep-outs, macro orientation, chains, routing layers | passes on the placed and routed DEF | passes |
| Scan shift, start-up | twelve chains; four-state | 6,320 flops in 12 chains; no unknown output | same |
| Latency | payload to row at most 7 cycles | 4 cycles, loop margin 1 cycle (patched RTL) | 4 |
| SLVT share | at most 32% | 4.10% | 0.27% |
| `pl_valid` paths | no hold delay into the sequencer | none, worst +88.0 ps | none, +89.6 ps |
| Function | release 1.4 testbench, gate-level simulation, coverage, mutants, equivalence | pass; equivalence of the placed netlist to the patched RTL | as 1.4 metal-only |

**Release 1.4.** Release 1.4 adds four revisions at 1.0 GHz. `cibch_tx_1_4` is the release 1.1
function with the release 1.2 flow and 73 clusters of spare cells placed after global placement,
and `cibch_tx_eco_1_4` is the framer-growth ECO on it. `cibch_tx_1_4_metal` and
`cibch_tx_eco_1_4_metal` make two late changes on each of them by metal alone: an ERRINJ
insertion waits for the next row that starts a period, and `row_data` changes only with a row
that is sent. The fix takes 11 spares and changes 26 nets on V1 to V4 and M2 to M5, with every
cell, place, fill cell and tap, the clock tree, the M1 mask and the layers V5 to M9 as in its start
(runs N1 to N3, `runs/spare_cells_1_4.rst`, `runs/metal_fix_1_4.rst`). `make signoff RELEASE=1`
on a clean clone of commit `d46afa1` (run V7, `runs/release_1_4.rst`) gave SIGNOFF PASS with the
release bars for `cibch_tx_1_2`, `cibch_tx_eco_1_2`, `cibch_tx_1200`, `cibch_tx_eco_1200`,
`cibch_tx_1_4` and `cibch_tx_eco_1_4`, and SIGNOFF FAIL for `cibch_tx_1_4_metal` and
`cibch_tx_eco_1_4_metal`, on one item each that `signoff/pending` lists and the release bars do
not accept (without them both are SIGNOFF OPEN, run N3). **The two metal-only revisions are not
signed off.** The item is the frozen check's comparison of M1, which counts every via from M1
to M2 that the fix moves or adds as an M1 change, although each lies inside its cell's M1 pin. Every pin of the kit
is on M1, so no use of a spare's output can pass it. The project's M1 check (`make
metal-m1-check`) stands in and finds all 116 such vias inside the cells' M1, and every other
check of both revisions passes. The sign-off command (signoff 1.6d) was run on them again in run V7 and
still counts these vias. Run V6, on a commit of an earlier history that was not kept, gave the same
verdicts. Releases 1.2 and 1.3 are unchanged. The figures below come from run V7, and run V8
gave them again.

| Target | Specification | 1.2 base | 1.2 framer growth | 1.3 base | 1.3 framer growth | 1.4 base | 1.4 framer growth | 1.4 metal-only | 1.4 metal-only framer growth |
|---|---|---|---|---|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C; the grade 1.2 GHz | setup slack +69.8 ps (func, SS, extracted, 5% OCV) | +55.5 ps | +39.1 ps at 833 ps | +39.1 ps | +55.2 ps | +55.2 ps | +55.1 ps | +55.1 ps |
| Fabric clock | 400 MHz, asynchronous | +707.5 ps on `hclk` paths, +708.8 ps in the bound between the clocks | same | +738.5 ps on `hclk` paths, +529.6 ps in the bound between the clocks (833 ps) | same | +738.2 ps on `hclk` paths, +736.2 ps in the bound between the clocks | same | +738.2 ps on `hclk` paths, +695.9 ps in the bound between the clocks | same |
| Register handshake | correct for any clock ratio | `clk` 1 to 10 ns against `hclk` 2.5 to 10 ns, swept at eight pairs with late synchronizers | same | range down to 0.833 ns; sign-off bench at 0.833 ns, sweeps at the eight pairs and `clk` 0.833 ns against `hclk` 2.5 and 10 ns | same | as 1.2 | same | as 1.2, and the release 1.4 insertion runs at the eight pairs | same |
| Scan shift | 100 MHz, 12 chains | +708.8 ps; 69 fabric flops, core chains of 561 or 562 | same | +529.6 ps; 69 fabric flops, core chains of 561 or 562 | same | +736.2 ps; 69 fabric flops, core chains of 568 or 569 with the 73 spare flops | same | +695.9 ps; chains as the 1.4 base | same |
| Hold | 8 ps uncertainty | +2.5 ps worst, both modes, FF | +2.7 ps | +2.4 ps | +2.4 ps | +1.7 ps | +1.7 ps | +1.7 ps | +1.7 ps |
| Throughput | 706 payload bits per cycle | 706 (workload run) | 706 | 706 | 706 | 706 | 706 | 706 | 706 |
| Payload to row | at most 7 cycles | 4 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 |
| SLVT share | at most 32% of cells | 0.77% of the final netlist | 0.77% | 3.92% | 3.92% | 0.27% | 0.27% | 0.27% (same cells) | 0.27% (same cells) |
| Size | about 48,000 cells; planned size 21,000 in the specification | 20,889 at synthesis, 25,851 placed (goal at most 27,100) | same cells | 21,357 at synthesis, 27,026 placed | same cells | 20,889 at synthesis, 26,244 placed without the spares (goal at most 27,100), 27,339 with them | same cells | same cells; the patched RTL synthesizes to 20,924 | same cells |
| Hold buffers | at most 1,866 | 924 (697 of them delay cells) | 924 | 963 (615 delay cells) | 963 | 1,166, 15 of them on the spares' chain links (1,151 without) | 1,166 | 1,166 | 1,166 |
| Cell area | below 4,651.8 um2 in release 1.2 | 4,402.9 um2 | same | 4,507.0 um2 | same | 4,565.1 um2, 119.2 um2 of it spares | same | same | same |
| Outline | L, 1.3:1, notch 40% W x 35% H; box at most 22,481 um2 | 170.964 x 131.490 um, notch 68.364 x 45.900 um, box 22,480 um2 | notch 68.364 x 59.130 um, same box | as 1.2 base | as 1.2 framer growth | as 1.2 base | as 1.2 framer growth | as 1.4 base | as 1.4 framer growth |
| West arm | no denser than the block after global route | 34.1% against 34.6% | same cells | 35.0% against 35.4% | same cells | 35.4% against 35.8% | same cells, 0.39 points below | same cells | same cells |
| Port registers | within the larger of 5% of the period and 30 ps of the mean | 10.5 ps (bar 50) | 10.3 ps | 29.9 ps (bar 41.7) | 29.9 ps | 25.2 ps (bar 50) | 25.3 ps | 25.2 ps | 25.3 ps |
| `pl_valid` paths | no hold delay into the sequencer | none, worst +93.1 ps | none, +90.1 ps | none into the sequencer (one delay cell on the valid chain's branch), worst +46.3 ps | none, +51.1 ps | none into the sequencer (one delay cell on a branch to another endpoint), worst +89.6 ps | same, +87.4 ps | same, +88.7 ps | same, +87.3 ps |
| Framer ECO | at most 15% of cells moved or resized, macros unmoved | | 0 cells added, moved or resized; 729 nets rerouted | | 0 cells added, moved or resized; 770 nets rerouted |  | 0 cells added, moved or resized; 737 nets rerouted |  | as 1.4 framer growth |
| Metal-only fix | only V1 to V4 and M2 to M5 change; no cell added, removed, moved or resized; rerouted nets only those that the fix connects | | | | | | | 0 cells added, removed, moved or resized; 11 spares taken, 938 left; 26 nets rerouted; frozen M1 item open (tool), M1 mask unchanged by the project's check | same |
| Static IR drop | 3% per rail | 2.21% | 2.21% | 2.91% (VDD), with the grade's register file power | 2.91% | 2.21% | 2.21% | 2.21% | 2.21% |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS clean | same | same | same | same | same | same | same |
| Power | below 161.5 mW in release 1.2; reported at 1.2 GHz | 160.1 mW at TT on the workload, 133.3 mW of it in the register files (estimate) | 160.1 mW | 192.6 mW at 1.2 GHz, 159.6 mW of it in the register files (estimate) | 192.7 mW | 160.5 mW at TT on the workload, 0.09 mW of it spares | 160.5 mW | 160.5 mW | 160.5 mW |

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes for all thirteen revisions
  (`doc/integration.rst`), with release 1.1's handshake, access lengths for `clk` from 1 to
  10 ns (0.833 ns in release 1.3) against `hclk` from 2.5 to 10 ns, the power-up reset, release
  1.2's hold margins by endpoint class and hold repair, release 1.3's clocking, budget at
  833 ps and flow, and release 1.4's spare cells, late changes and metal-only method.
- Reference model (`model/`) with its own test.
- Full-size RTL (`rtl/`) at three parity stages, frozen as of commit `3d0b9d1`.
- Self-checking testbench (`tb/`): twelve runs, among them a sweep of fabric resets across the
  clock phase at the slowest allowed `clk`; 100% of lines and branches, 29 of 30 mutants and
  19 of 20 in control logic.
- Constraints for the func and shift modes (`constraints/`).
- Floorplan on the frozen outline, pins, macro banks, power grid, taps, scan, clock trees,
  routing, fill and GDS (`flow/`).
- The west arm's density: a partial blockage over the payload pin band during global placement
  places the arm at 31.8% against the block's 33.5% (run W2).
- The framer-growth ECO (`eco/`, `make eco`, `signoff/cibch_tx_eco.toml`) with its own goals.
- Hand-off views of both revisions (`make views`: GDS, abstract, Liberty at SS, TT and FF,
  netlist, SPEF, SDC of each mode), each loaded and compared with its routed DEF.
- The project's own checks, on every revision where they depend on the outline: scan shift,
  four-state start-up (RTL and every final netlist), latency and loop, SLVT share, floorplan
  with the added M9 straps, and the strip and notch wiring.
- Release 1.1, the four-phase reset flags of the core-bound handshake and the acknowledge kept
  through a core reset (review rows R1.1-1 to R1.1-5): the RTL and testbench change as patches in
  `eco/handshake/`, which `make handshake-src` applies to a copy; two sweeps of fabric and core
  resets across every phase of an ERRINJ write and a ROWCOUNT read at eight clock pairs with the
  late synchronizer model (`tests/cases/clock_pairs.txt`), which fail on the 1.0 RTL; every 1.0
  run passing on the patched RTL (`make handshake-bench`); 100% of lines and branches, 29 of 30
  mutants and 19 of 20 in control logic, and 28 of 34 mutants of the new logic caught
  (`make handshake-mutants`); the functional ECO on both routed 1.0 databases (`eco/handshake.rst`,
  `make handshake-eco`) with its own sign-off configurations, goals and frozen tables
  (`signoff/cibch_tx_handshake.toml`, `signoff/cibch_tx_eco_handshake.toml`); views of both new
  revisions; the four-state check at the shortest power-up reset at eight clock pairs.
- Release 1.2, hold and power recovery (review rows R1.2-1 to R1.2-4): run M1 measured release
  1.1's hold buffers by endpoint class, their hold need, the flow's hold slack against sign-off's
  and the power by group (`runs/hold_power_1_1.rst`), and the specification derives the flow's
  hold margin by class from it (20 ps on payload inputs, 12 on scan and flop to flop, 6 on register
  file pins, 4 on AHB-Lite inputs). The release 1.2 flow (`flow/config_1_2.mk`, `make r12-final`)
  repairs setup and hold in separate calls with `HB3xp67` and `HB4xp67` freed for hold alone,
  checks the payload pin registers' clock against the mean arrival, stitches the chains again by
  clock leaf after the tree, and keeps hold delay off the paths from `pl_valid` into the
  sequencer (`runs/flow_1_2.rst`, runs K1 to K3). The framer-growth ECO runs on its base
  (`make r12-eco`). Both revisions have their own sign-off configurations with the release 1.2
  goals (`signoff/cibch_tx_1_2.toml`, `signoff/cibch_tx_eco_1_2.toml`), every own check of
  release 1.1's revisions, a count of hold buffers and the west arm's density, views, and the
  release record with the pin band before and after (`runs/release_1_2.rst`).
- Release 1.3, the 1.2 GHz speed grade (review rows R1.3-1 to R1.3-5): the locked limits of the
  grade (`signoff/cibch_tx_1200.limits.toml`), its constraints by mode
  (`constraints/cibch_tx_1200_func.sdc`, `constraints/cibch_tx_1200_shift.sdc`), design
  description with the sign-off bench at 0.833 ns (`design_1200.json`) and sign-off
  configurations (`signoff/cibch_tx_1200.toml`, `signoff/cibch_tx_eco_1200.toml`). Run G1
  timed the release 1.2 layouts at 833 ps (146 failing endpoints in four path classes, worst
  -97.2 ps) and derived the grade's hold margins from them (`runs/measure_1_2_at_1200.rst`), and
  found why the hold report's own timing session differed from sign-off's (the router's joint
  input timing, now off there). The grade's flow (`flow/config_1200.mk`, `make r13-final`,
  `make r13-eco`) synthesizes at 833 ps and closes setup at +39.1 ps on both revisions, and the
  framer-growth ECO, run on the base as a trial, met 833 ps before the base was taken (runs A
  to E, `runs/flow_1200.rst`). Every own check of the release 1.2 revisions passes on both grade
  revisions, and their views are built and compared. `make path-classes` counts failing
  endpoints by path class on any stage's database, and `make east-cut` counts the M4 and M6
  tracks at the cut into the east arm against the nets that cross it.
- Release 1.3.1, the testbench's clock at any period (review row R1.3.1-1): the release 1.1
  testbench (`eco/handshake/bench.patch`) places every `clk` edge from the clock's origin and
  fails a run whose edge lies more than 0.5 ps from its counted time; the old generator,
  restored on a copy by `tests/old_clock_generator.patch`, fails that check (`make
  bench-clock-probe`). Every result at 1.0 ns and at the locked clock pairs is unchanged (the
  twelve runs, the sweeps, 29 of 30 and 19 of 20 mutants, 28 of 34 of the handshake logic, and
  the sweeps failing on the release 1.0 RTL), and at 0.833 ns the grade's twelve runs,
  gate-level simulation, coverage (100% of lines and branches) and mutants (29 of 30, 19 of
  20) pass, and sixteen seeds of `test=fabric_reset` pass at 0.833 and 1.001 ns (`make
  grade-seeds`, run T1). The grade's sweeps read `tests/cases/clock_pairs_1200.txt`, every
  locked pair and `clk` 0.833 ns against `hclk` 2.5 and 10 ns. The loop margin of the flop
  lines is stated once, counted from the accept and row edges that the latency check reads (one
  cycle at three stages), and the integration notes give release 1.2's `hrdata` clock to output
  from the delay tables (690.3 and 326.1 ps), where the first figures had been read from its
  output transition tables, and release 1.1's, read again from its rebuilt views, as 622.0 and
  285.6 ps.

- Release 1.4, spare cells and a metal-only fix (review rows R1.4-1 to R1.4-4): the specification
  of the spare grid, cluster contents, ties, chains and count, of the two late changes and of the
  metal-only method (`doc/spec.rst`), the interface of each revision (`doc/interface.rst`) and the
  reference model's release 1.4 function; the spare stage after global placement
  (`flow/spare_cells.tcl`, `flow/config_1_4.mk`) with 73 clusters, whose check
  (`scripts/check_spares.py`) finds every logic cell within 13.74 um of a cluster and fails with a
  cluster taken out (`make spare-probe`); the RTL and testbench changes as patches on top of
  release 1.1's (`eco/metal_fix/`), whose new checks fail on the release 1.1 RTL in 14 of 17 runs
  (run T2, `runs/testbench_1_4.rst`) and pass on the patched RTL at 1.0 ns and at the eight locked pairs,
  with 100% of lines and branches, 29 of 30 and 19 of 20 mutants and 12 of 12 mutants of the
  changed expressions (`make metal-mutants`); the metal-only fix (`eco/metal_fix.tcl`,
  `eco/metal_route.tcl`, `make metal-fix-base`, `make metal-fix-eco`) with its wiring comparison,
  M1 check and equivalence proof; sign-off configurations with frozen tables
  (`signoff/cibch_tx_1_4*.toml`, `signoff/cibch_tx_eco_1_4*.toml`); views of the four revisions;
  and the integration notes of each.

- Release 1.5, the rectangular derivative `cibch_tx_rect` (review rows R1.5-1 to R1.5-4): its
  specification and pin sides (`doc/spec.rst`, `doc/interface.rst`), the outline, banks, pins,
  regions and straps derived from its routed trial (`flow/floorplan_rect.py`,
  `flow/floorplan_rect.tcl`, `flow/config_rect.mk`, `make rect-final`), its sign-off configuration
  on the locked rectangle limits (`signoff/cibch_tx_rect.toml`, SIGNOFF PASS in run R1), the
  project's checks (floorplan with the derivative's pin sides, spares and their probe, regions at
  placement, global route and on the routed layout, utilization, scan shift, four-state start-up,
  `pl_valid` paths, hold buffers), hand-off views (`make views-rect`), integration notes, and
  `make ci` with its placement, early sign-off, floorplan, spare and equivalence checks and
  function checks, the releases' layout checks side by side.

Open:
- `cibch_tx_rect`, the project's region check after global route (`make rect-regions`, two rows
  in `signoff/pending`): the band between the banks is 39.27% against the block's 38.76%, and the
  eight channels 52.0 to 61.6%. Held to their read registers as placement regions the channels
  stood at 18 to 31%, but the band then rose to 43.5% and the placed cells and power missed their
  goals; partial blockages on the channels moved nothing, and the band met the block only in
  layouts where the channels or the goals did not (runs P4 to P13, `runs/layout_rect.rst`).
- `cibch_tx_1_4_metal` and `cibch_tx_eco_1_4_metal`, frozen check, item layer/M1 (in
  `signoff/pending`, a 'tool:' row): 24 nets whose vias from M1 to M2 moved or were added, 116
  vias in all, each counted as an M1 change by the check although its M1 enclosure lies inside
  the cell's M1. The check cannot tell such a via from new M1 metal, and a probe that moved one
  via along an `INVx1` input's stem, which leaves M1 unchanged, failed it too. `make
  metal-m1-check` stands in. Both revisions are therefore SIGNOFF OPEN, SIGNOFF FAIL with the
  release bars, and not signed off.

Known weaknesses:
- `cibch_tx_rect` passes its power goal by 0.18 mW (161.31 against 161.49 mW) and its cell
  count by 405 cells, and its hold slack is +1.6 ps on a line's write enable into a register file
  with the flow's 6 ps margin for register file pins. The L's layouts of the same function draw
  160.5 mW.
- The derivative departs from the plan in three places, each measured: the E1 payload registers
  stand at their lanes rather than in the west column, the channels hold part of each line's
  reduction and write register beside their read registers, and the AHB-Lite, clock and reset
  pins stand on the north edge west of the north bank, since the row band leaves about 5 um east
  of it. The outline was sized in run P9, when the channels held only their read registers, and
  was kept.
- The derivative's final global route leaves 24 gcell edges over their adjusted capacity, all
  within their tracks, most on M6 at the north-west corner beside the AHB-Lite pins; the detailed
  route ends clean.
- The derivative's spare stage needs the rectangle's own rules (edge rows, two clusters a quarter
  of each channel's depth from its ends, and six clusters for the rows beside the shorter 64x64
  files), so its 73 clusters are not the L's grid; the counts match by chance. The spare probe's
  cluster number (3) and the expected count are constants of this floorplan.
- The plan's 6.6 um row band and 5,440 um2 of register files with halos were derived again as
  6.912 um and 5,318 um2, and its 48.8% utilization came out 50.33% on the routed layout, since
  the sizing counts taps and the routed trial's cells.
- The spare-cell revisions sign off with +1.7 ps of hold on a line's write enable into a
  register file (release 1.2: +2.5 ps), and the flow's hold margin for register file pins is
  6 ps. The 73 spare flops on the root of `clk`'s tree took 74 more clock buffers, and hold repair
  242 more cells than in release 1.2, 15 of them on the spares' chain links.
- The review expected the placed cells to stay under 27,100 with the spares. They are 27,339 with
  them and 26,244 without, the count that the plan and the specification hold to 27,100: the
  spares add 1,095 cells, their flops took 74 more clock buffers, and hold repair took 242 more
  cells than in release 1.2.
- The plan's 66 clusters, one in the far half of each channel, left cells 21.1 um from the
  nearest cluster; the base holds 73, two in each channel. The plan's two AND2 and one NOR2 for
  the fix became 11 spares, because synthesis merged the row counter's zero compare into
  `row_period_start`'s logic and no net carries `period_start` alone.
- The fix routes 24 nets again in full, so drawn vias from M1 to M2 move on pins that keep their
  net. The two nets cut back keep stubs: `stage_valid[3]`'s M5 to M7 branch to the row gate ends
  in its M5 landing, and the driver of one mask load keeps its M2 landing.
- The fix's timing figures in `runs/metal_fix_1_4.rst` are the flow's own, and the sign-off's
  are in the release record. The mask paths now start at the row counter and keep +130.8 ps in
  the flow's timing, where they had +315 ps.
- The metal-only netlists that the fix writes hold the fill and tap cells, so their SLVT share
  reads 0.17% of 323,211 cells, where the same logic cells give 0.27% in the base's netlist. The
  spare check takes the expected count of 73 clusters as a constant of the floorplan.
- The release 1.4 sign-off bench inserts errors at 36 positions, where release 1.1's inserts all
  768, and leaves `test=period` out, to stay within twelve runs and 40 s. Both run in `make
  metal-bench-remaining`. The bench's edge trials at a period-start row need `+late_percent=0`,
  and the margins of its ERR_PENDING reads (1 from three `hclk` cycles after the OKAY, 0 from six
  after the row) are the testbench's choice within the interface's rule.
- The grade's VDD drop is 2.91% (20.4 mV at the `clk` tree's root buffer under the north edge),
  which leaves 0.6 mV of the 21 mV to the level above. The grid was kept, since the drop meets
  the limit.
- The grade's hold slack is +2.4 ps on an AHB-Lite input (`hwdata[8]`), whose margin of 3 ps
  rests on a gap of 3.0 ps between the flow and sign-off in run G1 (2.9 ps on the grade's own
  layouts). The grade's setup call adds 76 hold cells outside the hold call, for which the
  router has no option that leaves them out.
- The plan's fix for review row R1.3-1, the E1 payload registers at the input end of their
  payload reduction, was tried (runs B1 and B2) and left out: in the grade's netlist the
  E1-to-E2 paths carry under 10 ps of wire delay, and the move cost 11.8 ps at the end. The
  row counter's placement and the decode's buffering by bank were not needed, and no RTL change
  was made.
- The grade's worst setup path runs through the 32-bit count of rows sent in the core control
  (+39.1 ps), a class that the plan does not name.
- The testbench's clock check bounds `clk` alone. The `hclk` generator still rounds each half
  period on its own, which is exact at every `hclk` period that the runs use (2.5 and 10 ns).
  The port trace comparison of the old and new clock (run T1) was made in one simulator only.
- The plan counted the flop-line loop with no cycle to spare at three stages, and the latency
  check printed a margin of 0 until release 1.3.1, because it took the entry's write one edge
  after the row register. The RTL writes both at the same edge, so the margin is one cycle.
- Release 1.0 (both revisions) carries review finding R1.1-2 at the specified clocks: a one-edge
  core reset just after the address phase of an ERRINJ write, with the core's return
  synchronizer resolving a cycle before its request synchronizer, lets the core carry out the
  write after the fabric has ended it with ERROR. It also carries R1.1-5 at the specified
  clocks (a core reset right after the core took a write clears the acknowledge, and the
  fabric ends the carried-out write with ERROR), R1.1-1 with `clk` slower than `hclk`, and
  its handshake holds only for `clk` periods up to 1.5 ns against `hclk` at 2.5 ns (R14).
  Release 1.1 fixes all four. On the 1.0 RTL the core sweep stops on R1.1-5 first, so R1.1-1
  and R1.1-2 were not shown there on their own.
- Six mutants of the new handshake logic are not caught and are believed equivalent, each for
  a reason given in `scripts/handshake_mutants.py` (for example the request term of the core
  flag return, which the fabric's own drop of the request makes redundant). That rests on
  reasoning, not on a proof.
- The sweeps check the specified bounds at eight clock pairs (ten in the grade), each with one
  seed of the late synchronizer model, and several pairs reach their bound exactly (least margin 0 cycles). In
  the case of a core reset that finds the acknowledge high the testbench cannot see the
  acknowledge, so it applies the longer bound whenever the last OKAY access's acknowledge may
  still be high.
- The release 1.1 sign-off bench holds ten of the twelve release 1.0 runs and the two sweeps,
  because the command allows twelve runs. The other two (`test=fabric_reset_sweep` at 1.5 ns
  and `test=core_access_reset` with seed 12) pass on the patched RTL in `make handshake-bench`,
  which run V2 did not include. `make signoff` now runs them as an own check.
- The plan estimated about fifteen flops and thirty gates for the handshake change; it adds 8
  flops and 41 gates and removes 3 flops.
- The handshake ECO judges hold on the new nets before routing, on the worse of two corners,
  and takes each new flop's clock leaf from its nearest flop; sign-off found hold +8.4 ps and
  no skew violation. It moves fillers in a window round the edit and restores them.
- The register files have typical-only timing and power views, so their paths, their power,
  the drop's currents and the timing models' arcs through them are estimates.
- Releases 1.0 and 1.1 hold 3,730 and 3,733 hold buffers, most on the payload and scan inputs.
  Two of them (58 to 71 ps) sit on the worst setup path from `pl_valid`. Release 1.2 holds 924.
- In releases 1.0 and 1.1 the density fix holds at placement, but after the clock tree and the
  hold repair the west arm is again 0.9 points above the block (37.4% against 36.5% at global
  route, run F4), because hold and clock buffers refill the pin band. Release 1.2 keeps the arm
  0.5 points below the block.
- Release 1.2 signs off with less hold slack than release 1.1: +2.5 ps at a register file pin
  (`ren_in` of a line 4 file, from the sequencer) against +8.4 ps. On the 1.2 base the flow's
  estimate missed sign-off's hold slack by up to 9.0 ps on register file pins, against the
  5.7 ps of run M1 from which their 6 ps margin was derived, and by up to 11.0 ps on scan
  inputs against a 12 ps margin. The margins rest on one pair of layouts of each release.
- Release 1.2's setup slack (+69.8 ps on the base, +55.5 ps after the framer-growth ECO) is
  lower than release 1.1's (+93.5 and +100.0 ps). It follows the new placement and is no goal
  (review row R1.2-3). The worst path runs from a payload register into a parity lane's partial
  register, and the framer-growth ECO took 14.3 ps from it.
- The plan put the payload pin registers 13 to 34 ps after the flops' mean clock arrival, but
  run M1 found them within 4 ps of it in release 1.1 and the release 1.2 flow found them at the
  mean after the tree. The flow's step that would move their clock gate, and its step that puts
  hold delay on the branches after `pl_valid`'s fanout splits, found nothing to do in the
  release 1.2 layouts. They were exercised only on a saved database with made-up late registers
  and short ends (run K4), which found a fault in the first version of the pin branch step, since
  corrected.
- The router's setup repair also mends hold misses below zero that it meets. In release 1.2 it
  added 83 of the 924 hold buffers, as `BUFx2` and `BUFx4`, outside the hold call and its
  margins.
- The hold report's own timing session differed from sign-off by up to 13 ps on 1,252 endpoints
  of the 1.2 base. Run G1 found the cause, the router's timing of a gate's inputs that carry one
  signal as switching together, and the session now turns it off. 741 endpoints of the 1.2 base
  still differ by 0.5 to 0.7 ps on input paths, where the constraints' helper picks another
  reference register, and output ports by up to 19.7 ps; the report leaves output ports out.
- The block's drop leaves 6.1 mV of VDD's and 7.6 mV of VSS's 21 mV to the level above.
- The ECO's router rerouted 783 nets, clock leaf nets among them, which moved one pin
  register's clock 3.3 ps later. In the ECO some payload nets reach their pins from below, so
  the open M5 columns of the abstract hold the block's own wires.
- The timing models leave out exceptions with `-to` or `-through` (the bounds between the
  clocks), and no top level was built with the views.
- The sign-off's proof against the RTL leaves 433 of 21,717 compare points to 20,000 random
  cycles (434 of 21,732 in release 1.1). Mutant survivors 5 and 99 (6 and 101 in release 1.1)
  only add loads or reads that no output uses.

## Building and testing

The test command is `make ci`. It runs the model test, the function checks of the sign-off
command (lock, design, bench, coverage, mutants), synthesis, the layout flow through placement,
the scan shift, four-state and latency checks, the equivalence proof of the placed netlist, the
early sign-off on the placed design, the floorplan check, the synthesis and equivalence proof
of the patched RTL of release 1.1 and the function checks of its sign-off configuration, the
function checks of the grade's sign-off configuration at 0.833 ns, the testbench's clock
probe, the release 1.2 flow through placement with its early sign-off, floorplan check and
equivalence proof, the same for the 1.2 GHz grade, the function checks of the metal-only
revisions (lock, design, bench), and the spare-cell flow through placement with its spare check
and floorplan check, and ends with a count of passed and failed steps. `make place` builds the placed design alone, and
`make picture` draws it. `make handshake-bench`, `make handshake-sweep-10` and
`make handshake-mutants` run the release 1.1 testbench runs, the sweeps on the 1.0 RTL and the
mutants of the new logic, and `make new-logic-paths` reports the worst paths through the
handshake change's cells. `make hold-report HOLD_REVISION=handshake` measures one revision's hold
buffers by endpoint class, its hold need, the flow's hold slack against sign-off's, the payload
registers' clock arrivals and its power by group (`runs/hold_power_1_1.rst`), and
`HOLD_BUILD` points it at another build folder. `make hold-classes HOLD_STAGE_ODB=<database>`
counts the hold cells of any stage database (after the tree, after global route, final) by
endpoint class and cell type with the same class rules, from the netlist alone, and writes a
table, a JSON summary and a TSV of the cells into `HOLD_CLASSES_OUT`.
`make handshake-bench-remaining` runs the two runs of `tb/runs.txt`
that the release 1.1 sign-off bench leaves out. `make pl-valid-paths` reports the setup paths
from `pl_valid` of a routed layout with the cells of each, and fails if a hold buffer lies on
any of them into the sequencer (`PL_VALID_ENDPOINTS`, by default `u_sequencer.*`).
`make layout-regions` measures the region densities of a routed layout and fails if the west
arm is denser than the block. `make flow-step-trial TRIAL_ODB=<database>` makes the payload pin
registers late and the `pl_valid` ends short on a database saved after the tree, runs the
release 1.2 pin branch move and hold repair of those ends on it, and fails where a step does not
do what the flow counts on (run K4).

`make grade-synth` synthesizes the release 1.1 RTL at 833 ps, and `make r13-place` to
`make r13-final` and `make r13-eco` build the grade's base and its framer growth
(`flow/config_1200.mk`). `make r13-trial-e1` builds the grade with the E1 payload registers moved
to their reductions (runs B1 and B2). `make path-classes CLASS_LAYOUT=<database>` counts the
setup endpoints below `CLASS_SLACK_MAX` by path class at SS, on placement estimates, global
routes or a SPEF, with the worst path of each split into cell and wire delay. `make east-cut
EAST_CUT_DEF=<def>` counts the M4 and M6 tracks at a vertical cut of a routed layout, those
that the grid and the macros take, the nets that cross it and the routed segments. `make
grade-seeds` runs sixteen seeds of `test=fabric_reset` at 0.833 and 1.001 ns, `make
bench-clock-probe` restores the old clock generator on a copy of the testbench and must see it
fail the clock edge check, and `make hold-report-1200` measures both grade revisions as
`hold-report-1-2` does the release 1.2 ones.

`make metal-src` applies the release 1.1 patches and the release 1.4 patches of `eco/metal_fix/`
to a copy of the sources, and `make metal-synth` synthesizes the patched RTL, the reference of the
metal-only revisions. `make r14-place` to `make r14-final` and `make r14-eco` build the spare-cell
base and its framer growth (`flow/config_1_4.mk`), and `make metal-fix-base` and `make
metal-fix-eco` run the metal-only fix on each, into `build/metal_1_4` and `build/metal_eco_1_4`
with the fix's change list, the spares taken (`spares_used.tsv`), the changed nets, the wiring
comparison and the timing through the changed pins before and after. `make check-spares-1-4`
runs the spare check on the placed base and `make spare-probe` must see it fail with a cluster
taken out. `make metal-m1-check METAL_M1_START=<def> METAL_M1_FINAL=<def>` compares the vias to
M1 of two layouts with the cells' M1. `make metal-bench`, `make metal-bench-1-1`, `make
metal-bench-remaining` and `make metal-mutants` run the release 1.4 testbench on the patched RTL,
its new checks on the release 1.1 RTL, where they must fail, the runs that its sign-off bench
leaves out, and the mutants of the changed expressions. `make picture-metal` draws the spares that
the fix takes.

`make signoff` rebuilds everything from a clean checkout: synthesis, the release 1.0 base to GDS
and its framer growth (the floorplan checks compare with them), the patched RTL's synthesis, the
release 1.2 base and its framer growth, the grade's synthesis, base and framer growth, the
spare-cell base, its framer growth and the metal-only fix of both, and the hand-off views of the
revisions that it signs off. It then runs the sign-off configurations of releases 1.2, 1.3 and
1.4, at most three side by side, and every own check of those eight revisions:
scan shift, four-state start-up at the shortest power-up reset, SLVT share, floorplan against
its targets and the release 1.0 layout, strip and notch wiring, at most 1,866 hold buffers, the
west arm's density and the paths from `pl_valid`, with the latency at 1.0 and 0.833 ns, the sixteen seeds
and the clock probe, and for release 1.4 the spare check and its probe, the release 1.4 testbench
runs, their failure on the release 1.1 RTL and the mutants, and for each metal-only revision the
wiring comparison, the M1 check and the equivalence proof against the patched RTL. It ends with the path classes, east cut, timing model figures
and hold reports of the release record. Release 1.1's configurations, handshake ECO and own
checks run only with `SIGNOFF_1_1=1`, and release 1.0's with `SIGNOFF_1_0=1`. Run V7 took
77 minutes. `make signoff RELEASE=1` applies the release bars, and `SIGNOFF_ARGS=--record`
writes `runs/signoff.csv`.

Results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with the ASAP7 kit
and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3.11. The
tools for synthesis, place and route, simulation and equivalence, their versions and which one
runs each step are listed in `tools/README.rst`.
