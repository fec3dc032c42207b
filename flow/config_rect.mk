# release 1.5: the rectangular derivative, cibch_tx_rect, with release 1.2's flow and release 1.4's
# spare-cell stage on an outline of its own
export FLOORPLAN_OUTLINE = rect
include $(dir $(lastword $(MAKEFILE_LIST)))config_1_4.mk

# the outline, banks, pins and straps come from the derivative's own derivation, which the hooks
# read through floorplan.py
export DIE_AREA := $(shell FLOORPLAN_OUTLINE=rect python3 $(FLOW_DIR)/floorplan.py --die)
export CORE_AREA := $(shell FLOORPLAN_OUTLINE=rect python3 $(FLOW_DIR)/floorplan.py --core)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_rect.tcl

# placement
# The timing-driven placement's buffers were all kept, 2,717 of them at placement against the L's
# 1,511, and left the derivative 362 cells over its goal (run P10); the repairs after placement and
# after the tree buffer only what misses.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post_rect.tcl

# clock tree
# the chains' ends are port registers, so none is a spare flop held in place before the tree
export SCAN_ENDS_SKIP_SPARES = 1
# Without a framer-growth ECO the payload inputs' margin covers only the flow's difference from
# sign-off, at most 7.8 ps on a base (run G1).
export HOLD_MARGIN_PAYLOAD = 8

$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan_rect.py $(FLOW_DIR)/floorplan_rect.tcl \
	$(FLOW_DIR)/config_rect.mk $(FLOW_DIR)/config_1_4.mk $(FLOW_DIR)/config_1_2.mk $(FLOW_DIR)/config.mk
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/floorplan_rect.py
$(STAGE_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/floorplan_rect.py
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/floorplan_rect.py
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/floorplan_rect.py $(FLOW_DIR)/place_post_rect.tcl
