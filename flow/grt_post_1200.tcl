source $::env(FLOW_DIR)/grt_post_1_2.tcl

source $::env(FLOW_DIR)/port_buffers_1200.tcl
check_port_buffers
