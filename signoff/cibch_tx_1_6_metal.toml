include = "signoff/cibch_tx.limits.toml"
name = "cibch_tx_1_6_metal"
design = "design_fix_metal.json"
patience = 3

[vars]
layout = "build/fix_eco/1_6_metal"
start = "build/metal_1_4/cibch_tx_1_4_metal.def"

[files]
synth = "build/fix_metal/synth/cibch_tx.v"
def = "$layout/cibch_tx_1_6_metal.def"
gds = "$layout/cibch_tx_1_6_metal.gds"

# metal-only: the cells, their places, fill and taps, the clock tree, pins and outline are those
# of cibch_tx_1_4_metal, and only V1 to V4 and M2 to M5 may change
[frozen]
start = "$start"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the fix connects: 8 new nets, and 9 that gain or lose a pin (two of them tie
# nets), as the fix's list of changed nets gives them
[[goal]]
figure = "nets_rerouted"
max = 17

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
