# framer growth ECO on the routed base
ECO_DIR ?= build/eco
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cibch_tx/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/cibch_tx/$(ECO_VARIANT)

# the ECO is redone when the content of the routed base or of its scripts changes, not their dates
ECO_STAMP = $(ECO_DIR)/inputs.sha256
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb eco/framer_growth.tcl flow/floorplan.py flow/fastroute.tcl $(FLOW_CONFIG)

.PHONY: eco eco-stamp
eco: flow-final
	$(MAKE) $(ECO_DIR)/cibch_tx_eco.gds

$(ECO_STAMP): eco-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(ECO_INPUTS) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_DIR)/cibch_tx_eco.gds: $(ECO_STAMP)
	mkdir -p $(ECO_DIR) $(ECO_RESULTS) $(ECO_LOGS)
	ECO_BASE_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_DIR=$(abspath $(ECO_DIR)) FLOW_DIR=$(abspath flow) \
		ECO_THREADS=8 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		$(OPENROAD_EXE) -threads 8 -exit eco/framer_growth.tcl > $(ECO_DIR)/framer_growth.log 2>&1
	grep "Utilization of the L" $(ECO_DIR)/framer_growth.log

# GDS merge of the stock flow, run on the ECO's DEF as a flow variant of its own
	cp $(ECO_DIR)/cibch_tx_eco.def $(ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/cibch_tx_eco.gds

# handshake change of release 1.1, applied to a copy of the sources
HANDSHAKE_DIR ?= build/handshake
HANDSHAKE_SRC = $(HANDSHAKE_DIR)/src
HANDSHAKE_PATCHES = eco/handshake/rtl.patch $(wildcard eco/handshake/bench.patch)
HANDSHAKE_COPIED = $(sort $(shell find rtl tb sim tests constraints -type f -not -path '*/__pycache__/*'))

# the copy is redone when the content of the patches or of the copied files changes, not their dates
HANDSHAKE_STAMP = $(HANDSHAKE_DIR)/src.sha256

.PHONY: handshake-src handshake-src-stamp handshake-synth handshake-eqcheck handshake-equivalence
handshake-src: $(HANDSHAKE_SRC)/rtl/files.f

$(HANDSHAKE_STAMP): handshake-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(HANDSHAKE_PATCHES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# a hunk that fails or needs fuzz stops the copy
$(HANDSHAKE_SRC)/rtl/files.f: $(HANDSHAKE_STAMP)
	rm -rf $(HANDSHAKE_SRC)
	mkdir -p $(HANDSHAKE_SRC)
	tar -cf - $(HANDSHAKE_COPIED) | tar -xf - -C $(HANDSHAKE_SRC)
	for patch in $(HANDSHAKE_PATCHES); do \
		patch -d $(HANDSHAKE_SRC) -p1 --no-backup-if-mismatch --forward --fuzz=0 -i $(abspath .)/$$patch \
			|| { rm -rf $(HANDSHAKE_SRC); exit 1; }; \
	done
	sed -i 's|^rtl/|$(HANDSHAKE_SRC)/rtl/|' $@

# synthesis and equivalence of the patched RTL, with the base's script and settings
handshake-synth: handshake-src
	$(MAKE) synth RTL_DIR=$(HANDSHAKE_SRC)/rtl SYNTH_DIR=$(HANDSHAKE_DIR)/synth

handshake-eqcheck: handshake-synth
	$(MAKE) eqcheck RTL_DIR=$(HANDSHAKE_SRC)/rtl SYNTH_DIR=$(HANDSHAKE_DIR)/synth

handshake-equivalence: handshake-eqcheck

# handshake ECO of release 1.1 on the routed database of each revision
HANDSHAKE_SYNTH ?= $(HANDSHAKE_DIR)/synth/cibch_tx.v
HANDSHAKE_THREADS ?= 4
HANDSHAKE_LEFS = $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
HANDSHAKE_SCRIPTS = eco/handshake.tcl scripts/cone_diff.py flow/fastroute.tcl $(FLOW_CONFIG) constraints/cibch_tx_func.sdc
HANDSHAKE_BASE = $(HANDSHAKE_DIR)/base/cibch_tx_handshake.gds
HANDSHAKE_ECO = $(HANDSHAKE_DIR)/eco/cibch_tx_eco_handshake.gds
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG))

# one revision: folder, start database, its netlist, its SPEF (or none, to extract), output name;
# the GDS is merged by the stock flow as a flow variant of its own
define handshake_eco
	mkdir -p $(1) $(FLOW_WORK)/results/asap7/cibch_tx/handshake_$(notdir $(1)) \
		$(FLOW_WORK)/logs/asap7/cibch_tx/handshake_$(notdir $(1))
	$(PYTHON) scripts/cone_diff.py --old $(SYNTH_NETLIST) --new $(HANDSHAKE_SYNTH) --layout $(3) $(HANDSHAKE_LEFS) \
		$(addprefix --liberty ,$(filter-out %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(call view_libs,SS))) \
		--edits $(1)/edits.tcl --summary $(1)/cone_diff.txt
	HANDSHAKE_BASE_ODB=$(abspath $(2)) HANDSHAKE_SPEF=$(if $(4),$(abspath $(4))) HANDSHAKE_NAME=$(5) \
		HANDSHAKE_DIR=$(abspath $(1)) HANDSHAKE_EDITS=$(abspath $(1))/edits.tcl \
		HANDSHAKE_CHAINS_IN=$(abspath $(FLOW_RESULTS))/scan_chains.tsv HANDSHAKE_THREADS=$(HANDSHAKE_THREADS) \
		HANDSHAKE_SLOW_LIBS="$(call view_libs,SS)" HANDSHAKE_FAST_LIBS="$(call view_libs,FF)" \
		HANDSHAKE_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HANDSHAKE_WINDOW_UM=8 \
		HANDSHAKE_HOLD_CELL=BUFx2_ASAP7_75t_R HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
		BLOCK_SDC=$(abspath constraints/cibch_tx_func.sdc) FLOW_DIR=$(abspath flow) \
		MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
		FILL_CELLS="$(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))" \
		$(OPENROAD_EXE) -threads $(HANDSHAKE_THREADS) -exit eco/handshake.tcl > $(1)/handshake.log 2>&1 \
		|| { tail -30 $(1)/handshake.log; exit 1; }
	grep -E '^(Before|After):|^Cells|^Macros moved [0-9]|^Hold buffers [0-9]' $(1)/handshake.log $(1)/changes.txt
	cp $(1)/$(5).def $(FLOW_WORK)/results/asap7/cibch_tx/handshake_$(notdir $(1))/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=handshake_$(notdir $(1)) do-gds
	cp $(FLOW_WORK)/results/asap7/cibch_tx/handshake_$(notdir $(1))/6_final.gds $(1)/$(5).gds
endef

# each revision is redone when the content of its inputs changes, not their dates
define handshake_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: handshake-eco handshake-eco-base handshake-eco-eco handshake-stamps
handshake-eco: handshake-eco-base handshake-eco-eco

handshake-eco-base: final handshake-synth
	$(MAKE) $(HANDSHAKE_BASE)

handshake-eco-eco: eco handshake-synth
	$(MAKE) $(HANDSHAKE_ECO)

$(HANDSHAKE_DIR)/base/inputs.sha256: handshake-stamps
	$(call handshake_stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef \
		$(FLOW_RESULTS)/scan_chains.tsv $(SYNTH_NETLIST) $(HANDSHAKE_SYNTH) $(HANDSHAKE_SCRIPTS))

$(HANDSHAKE_DIR)/eco/inputs.sha256: handshake-stamps
	$(call handshake_stamp,$(ECO_DIR)/cibch_tx_eco.odb $(ECO_DIR)/cibch_tx_eco.v $(FLOW_RESULTS)/scan_chains.tsv \
		$(SYNTH_NETLIST) $(HANDSHAKE_SYNTH) $(HANDSHAKE_SCRIPTS))

$(HANDSHAKE_BASE): $(HANDSHAKE_DIR)/base/inputs.sha256
	$(call handshake_eco,$(HANDSHAKE_DIR)/base,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.v,$\
		$(FLOW_RESULTS)/6_final.spef,cibch_tx_handshake)

$(HANDSHAKE_ECO): $(HANDSHAKE_DIR)/eco/inputs.sha256
	$(call handshake_eco,$(HANDSHAKE_DIR)/eco,$(ECO_DIR)/cibch_tx_eco.odb,$(ECO_DIR)/cibch_tx_eco.v,,$\
		cibch_tx_eco_handshake)
