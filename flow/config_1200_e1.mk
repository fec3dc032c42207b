# trial of the grade: each lane's E1 payload registers at the input end of its payload reduction
include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/payload_registers_1200.tcl

$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/payload_registers_1200.tcl
