# release 1.2: the release 1.0 flow, with setup and hold repaired apart in the project's own steps
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The stock combined repair is skipped after the tree and after global route. The hooks repair
# setup first and then hold, so that the delay cells can be freed for the hold call alone.
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_1_2.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# hold margins by endpoint class, in ps, on top of the 8 ps uncertainty
# Each covers the largest gap between the flow's hold slack after repair and sign-off's near the
# margin, and the payload inputs' also what the framer-growth ECO takes from them.
export HOLD_MARGIN_FLOP = 12
export HOLD_MARGIN_SCAN = 12
export HOLD_MARGIN_REGFILE = 6
export HOLD_MARGIN_PAYLOAD = 20
export HOLD_MARGIN_AHB = 4

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post_1_2.tcl

$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_post_1_2.tcl $(FLOW_DIR)/hold_1_2.tcl $(FLOW_DIR)/pin_branch_1_2.tcl \
	$(FLOW_DIR)/scan_restitch_1_2.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt_post_1_2.tcl $(FLOW_DIR)/hold_1_2.tcl
