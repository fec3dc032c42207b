SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck
PYTHON ?= python3

# the stock flow runs on the router's own OpenROAD-compatible binary
OPENROAD_EXE ?= $(shell command -v $(PNR))
export OPENROAD_EXE

DESIGN_TOP ?= cibch_tx
PARITY_STAGES ?= 3
RTL_DIR ?= rtl
RTL_LIST ?= $(RTL_DIR)/files.f

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
SYNTH_SDC ?= constraints/cibch_tx_func.sdc
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) $(RTL_LIST) \
	$(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.svh)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# synthesis is redone when the content of its inputs changes, not their dates
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

.PHONY: synth-stamp
$(SYNTH_STAMP): synth-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(SYNTH_INPUTS) > $$new && echo PARITY_STAGES=$(PARITY_STAGES) >> $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(@D)
	$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl $@ $(SYNTH_STAGES) $(PARITY_STAGES) $(RTL_LIST) $(SYNTH_SDC) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	$(PYTHON) scripts/vt_share.py $@

# equivalence of a netlist with the rtl
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_STAGES)
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_WALL_S ?= 3600
EQ_LIBS = $(shell cat $(SYNTH_DIR)/libraries.txt)

.PHONY: eqcheck
eqcheck: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) -G PARITY_STAGES=$(PARITY_STAGES) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v -f $(RTL_LIST) \
		> $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --work $(EQ_DIR) --top $(DESIGN_TOP) \
		--reference $(EQ_DIR)/in/ref.v --netlist $(EQ_NETLIST) $(addprefix --lib ,$(EQ_LIBS)) \
		$(addprefix --hints ,$(EQ_HINTS)) --clock clk --clock hclk --remove-port scan_out \
		--constant scan_en=0 --wall $(EQ_WALL_S)
	cd "$$(readlink -f $(EQ_DIR))" && $(EQ) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -3 run.log; exit $$status

# tool-neutral name for the top-level Makefile
.PHONY: equivalence
equivalence: eqcheck
