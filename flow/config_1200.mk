# release 1.3, the 1.2 GHz speed grade: the release 1.2 flow at 833 ps
include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# hold margins by endpoint class, in ps, on top of the 8 ps uncertainty
# Derived again from both release 1.2 layouts (run G1) by the rule of release 1.2: each covers the
# largest gap between the flow's hold slack and sign-off's, the payload inputs' also the worst
# bit's loss in the framer growth.
export HOLD_MARGIN_FLOP = 11
export HOLD_MARGIN_SCAN = 12
export HOLD_MARGIN_REGFILE = 9
export HOLD_MARGIN_PAYLOAD = 18
export HOLD_MARGIN_AHB = 3

# clock tree and routing
# The grade's hooks run those of release 1.2, and then put back a buffer at any input port that
# the repairs after the tree left without one.
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_1200.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post_1200.tcl

$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_post_1200.tcl $(FLOW_DIR)/port_buffers_1200.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt_post_1200.tcl $(FLOW_DIR)/port_buffers_1200.tcl
