include = "signoff/cibch_tx.limits.toml"
name = "cibch_tx_handshake"
design = "design_handshake.json"
patience = 3

[vars]
layout = "build/handshake/base"

[files]
synth = "build/handshake/synth/cibch_tx.v"
def = "$layout/cibch_tx_handshake.def"
gds = "$layout/cibch_tx_handshake.gds"

# The command counts no moved macro. The register files are start cells, so frozen placement
# fails on any of them that moves, and the floorplan check compares each with the start layout.
# The registers that the handshake change adds are new sinks of the clock tree, and the settle
# count's registers are removed with the gates of their cones and of the cones that it changed
# (the ECO's change list names them).
[frozen]
start = "build/flow/results/asap7/cibch_tx/base/6_final.def"
keep = ["placement", "clock_tree"]
except = [
    "u_ahb.settle*",
    "u_ahb.fabric_flag*", "u_ahb.core_flag_return*", "u_ahb.u_fabric_flag_return_sync.*",
    "u_control.fabric_flag_return*", "u_control.core_reset_recorded*", "u_control.u_fabric_flag_sync.*",
    "_25417_", "_25434_", "_37835_", "_37836_", "_37837_", "_37838_", "_37839_",
    "_37840_", "_37841_", "_37842_", "_37843_", "_37844_", "_37845_", "_37846_",
    "_37847_", "_37848_", "_37849_", "_38346_", "_38347_", "_38348_", "_38349_",
    "_38350_", "_38364_", "_38365_", "_38372_", "_38393_", "_38395_", "rebuffer1645",
    "rebuffer1646", "rebuffer4812"
]
reason = "the handshake change removes the settle count and the gates that only its old cones used, and adds the reset flag registers and their synchronizers on existing clock tree leaves"

# cells added, moved or resized by the handshake change, as a share of the placed cells of
# release 1.0 (taps, fill and macros are not counted in placed_cells)
[[goal]]
figure = "handshake_cells_changed_pct"
value = "100.0 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 2.0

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
