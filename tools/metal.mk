# release 1.4: the late changes of the metal fix, applied on top of the handshake change
METAL_DIR ?= build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = eco/handshake/rtl.patch eco/handshake/bench.patch eco/metal_fix/rtl.patch \
	$(wildcard eco/metal_fix/bench.patch)
METAL_STAMP = $(METAL_DIR)/src.sha256
METAL_SYNTH = $(METAL_DIR)/synth/cibch_tx.v

.PHONY: metal-src metal-src-stamp metal-synth metal-eqcheck metal-equivalence

metal-src: $(METAL_SRC)/rtl/files.f

$(METAL_STAMP): metal-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(METAL_PATCHES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# a hunk that fails or needs fuzz stops the copy
$(METAL_SRC)/rtl/files.f: $(METAL_STAMP)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - $(HANDSHAKE_COPIED) | tar -xf - -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
		patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --forward --fuzz=0 -i $(abspath .)/$$patch \
			|| { rm -rf $(METAL_SRC); exit 1; }; \
	done
	sed -i 's|^rtl/|$(METAL_SRC)/rtl/|' $@

# the patched RTL, synthesized with the base's script and settings, is the reference of the fix
metal-synth: metal-src
	$(MAKE) synth RTL_DIR=$(METAL_SRC)/rtl SYNTH_DIR=$(METAL_DIR)/synth

metal-eqcheck: metal-synth
	$(MAKE) eqcheck RTL_DIR=$(METAL_SRC)/rtl SYNTH_DIR=$(METAL_DIR)/synth

metal-equivalence: metal-eqcheck

# metal-only fix on the routed database of each spare-cell revision
METAL_THREADS ?= 4
METAL_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
METAL_CELL_LEFS = $(addprefix --lef $(METAL_PLATFORM_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
METAL_SCRIPTS = eco/metal_fix.tcl eco/metal_route.tcl eco/metal_timing.tcl scripts/def_nets.py \
	scripts/splice_def.py scripts/def_wiring_diff.py constraints/cibch_tx_func.sdc
METAL_ENV = METAL_THREADS=$(METAL_THREADS) METAL_SLOW_LIBS="$(call view_libs,SS)" \
	METAL_FAST_LIBS="$(call view_libs,FF)" METAL_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	BLOCK_SDC=$(abspath constraints/cibch_tx_func.sdc) FLOW_HOME=$(FLOW_HOME)

# one revision: folder, routed database, its DEF, name, and the netlist edit if not the release 1.4 fix's
# The netlist edit writes the nets to route and the pins that other nets lose; the latter are cut
# back to their remaining pins, the former routed with every other net held, and spliced in.
define metal_fix
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/def_nets.py layers --def $(3) --out $(1)/base_layers.tsv
	$(METAL_ENV) METAL_BASE_ODB=$(abspath $(2)) METAL_DIR=$(abspath $(1)) METAL_NET_LAYERS=$(abspath $(1))/base_layers.tsv \
		$(OPENROAD_EXE) -threads $(METAL_THREADS) -exit $(or $(5),eco/metal_fix.tcl) > $(1)/metal_fix.log 2>&1 \
		|| { tail -30 $(1)/metal_fix.log; exit 1; }
	$(PYTHON) scripts/def_nets.py prune --def $(1)/edited.def --pins $(1)/prune_pins.tsv $(METAL_CELL_LEFS) \
		--out $(1)/pruned.def | tee $(1)/pruned.txt
	$(METAL_ENV) METAL_DEF_IN=$(abspath $(1))/pruned.def METAL_NETS=$(abspath $(1))/route_nets.txt \
		METAL_DEF_OUT=$(abspath $(1))/routed.def \
		$(OPENROAD_EXE) -threads $(METAL_THREADS) -exit eco/metal_route.tcl > $(1)/metal_route.log 2>&1 \
		|| { tail -30 $(1)/metal_route.log; exit 1; }
	$(PYTHON) scripts/splice_def.py --patched $(1)/pruned.def --routed $(1)/routed.def --nets $(1)/route_nets.txt \
		--output $(1)/$(4).def
	cut -f1 $(1)/prune_pins.tsv | sort -u | cat - $(1)/route_nets.txt > $(1)/changed_nets.txt
	$(PYTHON) scripts/def_wiring_diff.py $(3) $(1)/$(4).def --lef $(METAL_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
		--nets $(1)/changed_nets.txt --layers V1 V2 V3 V4 M2 M3 M4 M5 --report $(1)/wiring_diff.txt
	$(METAL_ENV) METAL_DEF=$(abspath $(3)) METAL_PINS=$(abspath $(1))/joined_pins.txt METAL_REPORT=$(abspath $(1))/timing_base.tsv \
		$(OPENROAD_EXE) -threads $(METAL_THREADS) -exit eco/metal_timing.tcl > $(1)/timing_base.log 2>&1 \
		|| { tail -30 $(1)/timing_base.log; exit 1; }
	$(METAL_ENV) METAL_DEF=$(abspath $(1))/$(4).def METAL_PINS=$(abspath $(1))/joined_pins.txt \
		METAL_REPORT=$(abspath $(1))/timing_fixed.tsv METAL_ODB_OUT=$(abspath $(1))/$(4).odb \
		METAL_VERILOG_OUT=$(abspath $(1))/$(4).v \
		$(OPENROAD_EXE) -threads $(METAL_THREADS) -exit eco/metal_timing.tcl > $(1)/timing_fixed.log 2>&1 \
		|| { tail -30 $(1)/timing_fixed.log; exit 1; }
	paste $(1)/timing_base.tsv $(1)/timing_fixed.tsv | cut -f1-3,5-6
	mkdir -p $(FLOW_WORK)/results/asap7/cibch_tx/$(4) $(FLOW_WORK)/logs/asap7/cibch_tx/$(4)
	cp $(1)/$(4).def $(FLOW_WORK)/results/asap7/cibch_tx/$(4)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(4) do-gds
	cp $(FLOW_WORK)/results/asap7/cibch_tx/$(4)/6_final.gds $(1)/$(4).gds
endef

# each revision is redone when the content of its inputs changes, not their dates
define metal_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

METAL_1_4_DIR ?= build/metal_1_4
METAL_ECO_1_4_DIR ?= build/metal_eco_1_4
METAL_1_4_ECO_BASE ?= build/eco_1_4

.PHONY: metal-stamps
$(METAL_1_4_DIR).sha256: metal-stamps
	$(call metal_stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(METAL_SCRIPTS))

$(METAL_ECO_1_4_DIR).sha256: metal-stamps
	$(call metal_stamp,$(METAL_1_4_ECO_BASE)/cibch_tx_eco.odb $(METAL_1_4_ECO_BASE)/cibch_tx_eco.def $(METAL_SCRIPTS))

$(METAL_1_4_DIR)/cibch_tx_1_4_metal.gds: $(METAL_1_4_DIR).sha256
	$(call metal_fix,$(METAL_1_4_DIR),$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.def,cibch_tx_1_4_metal)

$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.gds: $(METAL_ECO_1_4_DIR).sha256
	$(call metal_fix,$(METAL_ECO_1_4_DIR),$(METAL_1_4_ECO_BASE)/cibch_tx_eco.odb,$(METAL_1_4_ECO_BASE)/cibch_tx_eco.def,cibch_tx_eco_1_4_metal)

# testbench of the release 1.4 function
METAL_BENCH_DIR ?= $(METAL_DIR)/bench
METAL_DESIGN = design_metal.json
METAL_PERIOD_RUN = --run '+test=errinj_period +pairs=tests/cases/clock_pairs.txt +late_percent=0 +seed=16'

.PHONY: metal-bench metal-bench-1-1 metal-bench-remaining metal-mutants

# every run and both sweeps on the patched RTL
metal-bench: metal-src
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(METAL_SRC)/rtl/files.f \
		--bench $(addprefix $(METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--runs $(METAL_SRC)/tb/runs.txt $(HANDSHAKE_SWEEPS) --work $(METAL_BENCH_DIR)/patched $(HANDSHAKE_BENCH_ARGS)

# the same runs on the release 1.1 RTL, where those with an insertion or a reset under traffic must fail
metal-bench-1-1: metal-src handshake-src
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
		--bench $(addprefix $(METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) $(METAL_PERIOD_RUN) \
		--run '+test=core_reset +seed=4' --run '+test=errinj +seed=9' --run '+test=zeroing +seed=3' \
		--expect-fail --work $(METAL_BENCH_DIR)/release_1_1 $(HANDSHAKE_BENCH_ARGS)

# runs of the patched list that the sign-off bench leaves out
metal-bench-remaining: metal-src
	mkdir -p $(METAL_BENCH_DIR)/remaining
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(METAL_DESIGN) > $(METAL_BENCH_DIR)/remaining/signoff_runs.txt
	grep -vxF -f $(METAL_BENCH_DIR)/remaining/signoff_runs.txt $(METAL_SRC)/tb/runs.txt \
		> $(METAL_BENCH_DIR)/remaining/runs.txt || true
	cat $(METAL_BENCH_DIR)/remaining/runs.txt
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(METAL_SRC)/rtl/files.f \
		--bench $(addprefix $(METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--runs $(METAL_BENCH_DIR)/remaining/runs.txt --work $(METAL_BENCH_DIR)/remaining $(HANDSHAKE_BENCH_ARGS)

# mutants of the three changed expressions, each of which a run must catch
metal-mutants: metal-src
	$(PYTHON) scripts/metal_mutants.py --rtl-list $(METAL_SRC)/rtl/files.f \
		--bench $(addprefix $(METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--models sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
		--cells $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --work $(METAL_DIR)/mutants/new_logic --jobs 2 \
		$(METAL_PERIOD_RUN) --run '+test=core_reset +seed=4' --run '+test=errinj +seed=9' \
		--run '+test=first_access +seed=6' \
		--sim '$(SIM) sim --threads 2 --seed 1 +define+CIBCH_LATE_SYNC --top cibch_tx_tb -f {files}'
