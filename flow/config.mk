export DESIGN_NAME = cibch_tx
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES = 4

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/cibch_tx.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cibch_tx_func.sdc
export SCAN_ENABLE_FREE = 1

# libraries
# all three flavours that synthesis maps to, RVT first so that it gives the flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
REGFILES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach regfile,$(REGFILES),$(PLATFORM_DIR)/lef/$(regfile).lef)
export ADDITIONAL_LIBS = $(foreach regfile,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(regfile).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# the platform sets this list after the design, so it is overridden here; scan flops stay free
# for sizing, the netlist's clock gates are left as they are, and flops without a scan twin stay barred
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# floorplan
export DIE_AREA := $(shell python3 $(FLOW_DIR)/floorplan.py --die)
export CORE_AREA := $(shell python3 $(FLOW_DIR)/floorplan.py --core)
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/partial_blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/partial_blockages_remove.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl
# the stages clear SDC_FILE, and the hooks read the constraints again
export BLOCK_SDC = $(abspath $(SDC_FILE))

# clock tree
export CTS_ARGS = -max_skew 30 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing
# Fill goes in after the detailed route, where decap cells can break the spacing to wires, so
# only plain fill cells are used.
override export FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
# the placer keeps the platform adjustments, and the global route takes its own
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_reports.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

# hook scripts are inputs of their stages
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/floorplan.py
$(STAGE_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/floorplan.py
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/check_grid.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scan_stitch.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/partial_blockages.tcl \
	$(FLOW_DIR)/partial_blockages_remove.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/place_reports.tcl $(FLOW_DIR)/place_checks.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_post.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/route_reports.tcl $(FLOW_DIR)/region_report.tcl
