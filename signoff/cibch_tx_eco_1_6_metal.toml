include = "signoff/cibch_tx.limits.toml"
name = "cibch_tx_eco_1_6_metal"
design = "design_fix_metal.json"
patience = 3

[vars]
layout = "build/fix_eco/eco_1_6_metal"
start = "build/metal_eco_1_4/cibch_tx_eco_1_4_metal.def"

[files]
synth = "build/fix_metal/synth/cibch_tx.v"
def = "$layout/cibch_tx_eco_1_6_metal.def"
gds = "$layout/cibch_tx_eco_1_6_metal.gds"

# functional ECO: the cells of the start keep their places and the clock tree its leaves. The 18
# registers of the joint reset are replaced in place, its new register joins a leaf of the hclk
# tree, and only the gates that the changed cones alone used are removed (the ECO's change list).
# The spares hold no flop with an asynchronous set and clear, so the revision takes a functional
# ECO in place of a metal-only one.
[frozen]
start = "$start"
keep = ["placement", "clock_tree"]
except = ["_38309_", "_38343_", "u_ahb.core_flag_return*", "u_ahb.fabric_flag*",
  "u_ahb.fabric_reset_seen*", "u_ahb.u_acknowledge_sync.*", "u_ahb.u_fabric_flag_return_sync.*",
  "u_ahb.u_flag_sync.*", "u_control.acknowledge*", "u_control.core_flag*",
  "u_control.core_reset_recorded*", "u_control.fabric_flag_return*",
  "u_control.u_fabric_flag_sync.*", "u_control.u_flag_sync.*", "u_control.u_request_sync.*"]
reason = "the fix and the joint reset copy their changed cones into cibch_tx_eco_1_4_metal, replace the 18 registers of the joint reset with flops that have an asynchronous set and clear, add the registered fabric reset and remove the gates that only the old cones used"

# cells added, moved or resized by the fix, as a share of the start's placed cells (taps, fill
# and macros are not counted in placed_cells)
[[goal]]
figure = "fix_cells_changed_pct"
value = "100.0 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 2.0

# release 1.2 goals; placed cells are counted without the 73 spare clusters of 13 spares and two
# tie cells each (1,095 cells, counted by the spare check)
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 1095"
max = 27100

[[goal]]
figure = "cell_area_um2"
max = 4651.7

[[goal]]
figure = "power_mw"
max = 161.49

[[mode]]
name = "func"
sdc = ["constraints/cibch_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cibch_tx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the twelve chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave decodes htrans[1] alone: IDLE and BUSY both start nothing, NONSEQ and SEQ both start a transfer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asynchronous at the pin and only the core reset synchronizer reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.hold", "u_ahb.core_flag_return", "u_ahb.fabric_flag"]
reason = "request, hold setting, core flag return and fabric reset flag are single bits from the fabric into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge", "u_control.core_flag", "u_control.insert_pending", "u_control.fabric_flag_return"]
reason = "acknowledge, core reset flag, pending insertion and fabric flag return are single bits from the core into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_position"]
reason = "held handshake data, stable while the request is up, taken by the core only on a synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.row_count_snapshot"]
reason = "held snapshot, stable while the acknowledge is up, read by the fabric only on a synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_reset_sync.stage3", "u_ahb.fabric_reset_seen"]
reason = "the joint reset: the core reset and the registered fabric reset drive only the asynchronous set and clear of the handshake's flag loops, each register forced to the value that its own domain's reset rules hold, so a release at an edge of either clock changes no register's input; the property check of the handshake covers it"
