# layout flow: OpenROAD-flow-scripts run on the router's binary
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= build/flow
FLOW_NETLIST ?= build/synth/cibch_tx.v
FLOW_SDC ?= constraints/cibch_tx_func.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cibch_tx/base
OPENROAD_EXE ?= $(shell command -v laypnr)

# the netlist comes from synthesis, so the stock synthesis targets are marked as made;
# a changed netlist or SDC removes the first database, which remakes every later stage
# The flow runs on a copy of flow/ whose files are rewritten only when their content changes,
# so a stage is redone for a changed hook script and not for a new file date.
FLOW_HOOKS = $(FLOW_WORK)/hooks
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_HOOKS))/$(notdir $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

.PHONY: flow-inputs flow-floorplan flow-place flow-cts flow-grt flow-route flow-final
flow-inputs: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS) $(FLOW_HOOKS)
	for file in $(dir $(FLOW_CONFIG))*; do \
		if [ -f $$file ] && ! cmp -s $$file $(FLOW_HOOKS)/$$(basename $$file); then cp $$file $(FLOW_HOOKS)/; fi; \
	done
	cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || \
		{ cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && rm -f $(FLOW_RESULTS)/1_synth.odb; }
	cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc || \
		{ cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && rm -f $(FLOW_RESULTS)/1_synth.odb; }

flow-floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

flow-place: flow-inputs
	$(FLOW_MAKE) place

flow-cts: flow-place
	$(FLOW_MAKE) cts

flow-grt: flow-cts
	$(FLOW_MAKE) grt

# detailed routing alone takes eight threads
flow-route: flow-grt
	$(FLOW_MAKE) NUM_CORES=8 route

flow-final: flow-route
	$(FLOW_MAKE) finish

# after placement: region densities and a global route probe of the congestion
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cibch_tx/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/cibch_tx/base

.PHONY: flow-probe
# the probe routes with the flow's layers, read from its settings or the base settings they include
PROBE_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
	$(name)=$(shell sed -n 's/^export $(name) = //p' $(FLOW_CONFIG) flow/config.mk | head -1))

flow-probe: flow-place
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
		OBJECTS_DIR=$(abspath $(FLOW_OBJECTS)) $(PROBE_LAYERS) \
		$(OPENROAD_EXE) -threads 4 -exit flow/placement_probe.tcl > $(FLOW_WORK)/logs/3_place_probe.log 2>&1
	cat $(FLOW_REPORTS)/3_place_regions.rpt

# clock figures of a stage at each corner, and the nets in the ECO strip of the routed design
CLOCK_STAGE ?= 6_final

.PHONY: flow-clock-report flow-strip
flow-clock-report:
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
		BLOCK_SDC=$(abspath $(FLOW_SDC)) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
		$(OPENROAD_EXE) -threads 4 -exit scripts/clock_report.tcl \
			> $(FLOW_WORK)/logs/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || exit 1; \
		cat $(FLOW_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done

flow-strip:
	python3 scripts/strip_nets.py --def $(FLOW_RESULTS)/6_final.def
