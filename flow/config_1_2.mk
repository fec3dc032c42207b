# release 1.2: the release 1.0 flow, with setup and hold repaired apart in the project's own steps
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The stock combined repair is skipped after the tree and after global route. The hooks repair
# setup first and then hold, so that the delay cells can be freed for the hold call alone.
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_1_2.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# hold margins by endpoint class, in ps, on top of the 8 ps uncertainty
export HOLD_MARGIN_FLOP = 4
export HOLD_MARGIN_SCAN = 4
export HOLD_MARGIN_REGFILE = 4
export HOLD_MARGIN_PAYLOAD = 14

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post_1_2.tcl

$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_post_1_2.tcl $(FLOW_DIR)/hold_1_2.tcl $(FLOW_DIR)/pin_branch_1_2.tcl \
	$(wildcard $(FLOW_DIR)/scan_restitch_1_2.tcl)
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt_post_1_2.tcl $(FLOW_DIR)/hold_1_2.tcl
