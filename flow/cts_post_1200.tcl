source $::env(FLOW_DIR)/cts_post_1_2.tcl

# input port buffers
source $::env(FLOW_DIR)/port_buffers_1200.tcl
if {[keep_port_buffers BUFx4_ASAP7_75t_SL]} {
  detailed_placement
  estimate_parasitics -placement
}
check_port_buffers
