# release 1.6: the core-bound handshake fix and the handshake's joint reset, applied after the
# patches of each function
FIX_PATCH = eco/handshake_1_6/rtl.patch eco/handshake_1_6/four_state.patch
FIX_BENCH_PATCH = eco/handshake_1_6/bench.patch eco/handshake_1_6/four_state_bench.patch

# release 1.1 function with the fix
FIX_DIR ?= build/fix
FIX_SRC = $(FIX_DIR)/src
FIX_PATCHES = eco/handshake/rtl.patch eco/handshake/bench.patch $(FIX_PATCH) $(FIX_BENCH_PATCH)
FIX_STAMP = $(FIX_DIR)/src.sha256

# release 1.4 function with the fix
FIX_METAL_DIR ?= build/fix_metal
FIX_METAL_SRC = $(FIX_METAL_DIR)/src
FIX_METAL_PATCHES = eco/handshake/rtl.patch eco/handshake/bench.patch eco/metal_fix/rtl.patch \
	eco/metal_fix/bench.patch $(FIX_PATCH) $(FIX_BENCH_PATCH)
FIX_METAL_STAMP = $(FIX_METAL_DIR)/src.sha256

# release 1.1 function with the fix but without the joint reset: the input on which the four-state
# checks must fail
FIX_BARE_DIR ?= build/fix_bare
FIX_BARE_SRC = $(FIX_BARE_DIR)/src
FIX_BARE_PATCHES = eco/handshake/rtl.patch eco/handshake/bench.patch eco/handshake_1_6/rtl.patch \
	eco/handshake_1_6/bench.patch
FIX_BARE_STAMP = $(FIX_BARE_DIR)/src.sha256

.PHONY: fix-src fix-src-stamp fix-metal-src fix-metal-src-stamp fix-bare-src fix-bare-src-stamp
fix-src: $(FIX_SRC)/rtl/files.f
fix-metal-src: $(FIX_METAL_SRC)/rtl/files.f
fix-bare-src: $(FIX_BARE_SRC)/rtl/files.f

# the copies are redone when the content of the patches or of the copied files changes
$(FIX_STAMP): fix-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(FIX_PATCHES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FIX_METAL_STAMP): fix-metal-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(FIX_METAL_PATCHES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FIX_BARE_STAMP): fix-bare-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(FIX_BARE_PATCHES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# a hunk that fails or needs fuzz stops the copy
define fix_copy
	rm -rf $(1)
	mkdir -p $(1)
	tar -cf - $(HANDSHAKE_COPIED) | tar -xf - -C $(1)
	for patch in $(2); do \
		patch -d $(1) -p1 --no-backup-if-mismatch --forward --fuzz=0 -i $(abspath .)/$$patch \
			|| { rm -rf $(1); exit 1; }; \
	done
	sed -i 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f
endef

$(FIX_SRC)/rtl/files.f: $(FIX_STAMP)
	$(call fix_copy,$(FIX_SRC),$(FIX_PATCHES))

$(FIX_METAL_SRC)/rtl/files.f: $(FIX_METAL_STAMP)
	$(call fix_copy,$(FIX_METAL_SRC),$(FIX_METAL_PATCHES))

$(FIX_BARE_SRC)/rtl/files.f: $(FIX_BARE_STAMP)
	$(call fix_copy,$(FIX_BARE_SRC),$(FIX_BARE_PATCHES))

# synthesis and equivalence of each fixed RTL with the base's script and settings, and the
# grade's synthesis at 833 ps
FIX_GRADE_SYNTH_DIR ?= $(FIX_DIR)/synth_1200

.PHONY: fix-synth fix-equivalence fix-metal-synth fix-metal-equivalence fix-grade-synth fix-grade-equivalence
fix-synth: fix-src
	SYNTH_ASYNC_FLOPS=1 $(MAKE) synth RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_DIR)/synth

fix-equivalence: fix-synth
	SYNTH_ASYNC_FLOPS=1 $(MAKE) eqcheck RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_DIR)/synth

fix-metal-synth: fix-metal-src
	SYNTH_ASYNC_FLOPS=1 $(MAKE) synth RTL_DIR=$(FIX_METAL_SRC)/rtl SYNTH_DIR=$(FIX_METAL_DIR)/synth

fix-metal-equivalence: fix-metal-synth
	SYNTH_ASYNC_FLOPS=1 $(MAKE) eqcheck RTL_DIR=$(FIX_METAL_SRC)/rtl SYNTH_DIR=$(FIX_METAL_DIR)/synth

fix-grade-synth: fix-src
	SYNTH_ASYNC_FLOPS=1 $(MAKE) synth RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

fix-grade-equivalence: fix-grade-synth
	SYNTH_ASYNC_FLOPS=1 $(MAKE) eqcheck RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

# every run of the locked testbench and both handshake sweeps on each fixed RTL
FIX_CASES = $(wildcard tests/cases/handshake_1_6_cases.txt)
FIX_SWEEPS = $(HANDSHAKE_SWEEPS) $(FIX_CASE_RUN)

.PHONY: fix-bench fix-metal-bench
fix-bench: fix-src
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(FIX_SRC)/rtl/files.f \
		--bench $(addprefix $(FIX_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--runs $(FIX_SRC)/tb/runs.txt $(FIX_SWEEPS) --work $(FIX_DIR)/bench $(HANDSHAKE_BENCH_ARGS)

fix-metal-bench: fix-metal-src
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(FIX_METAL_SRC)/rtl/files.f \
		--bench $(addprefix $(FIX_METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--runs $(FIX_METAL_SRC)/tb/runs.txt $(FIX_SWEEPS) $(METAL_PERIOD_RUN) --work $(FIX_METAL_DIR)/bench $(HANDSHAKE_BENCH_ARGS)

# mutants of the fixed handshake on both RTL versions, each judged by the runs and the fix's own cases
FIX_CASE_RUN = $(if $(FIX_CASES),--run '+test=handshake_sweep +reset=both +cases=$(FIX_CASES) +seed=21')

.PHONY: handshake-mutants-fix handshake-mutants-fix-metal
handshake-mutants-fix: fix-src
	$(PYTHON) scripts/handshake_mutants.py --fix --rtl-list $(FIX_SRC)/rtl/files.f \
		--bench $(addprefix $(FIX_SRC)/,$(HANDSHAKE_BENCH_FILES)) --work $(FIX_DIR)/mutants \
		$(HANDSHAKE_MUTANT_ARGS) $(FIX_CASE_RUN)

handshake-mutants-fix-metal: fix-metal-src
	$(PYTHON) scripts/handshake_mutants.py --fix --rtl-list $(FIX_METAL_SRC)/rtl/files.f \
		--bench $(addprefix $(FIX_METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) --work $(FIX_METAL_DIR)/mutants \
		$(HANDSHAKE_MUTANT_ARGS) $(FIX_CASE_RUN)

# release 1.6 functional ECO: the cones that the fix changes, copied from the fixed RTL's synthesis
# into the routed database of each revision by the release 1.1 method
FIX_ECO_DIR ?= build/fix_eco
FIX_SYNTH = $(FIX_DIR)/synth/cibch_tx.v
FIX_GRADE_SYNTH = $(FIX_GRADE_SYNTH_DIR)/cibch_tx.v
FIX_ECO_SCRIPTS = eco/handshake.tcl scripts/cone_diff.py flow/fastroute.tcl eco/metal_timing.tcl \
	scripts/handshake_pins.py

# one revision: folder, start database, its netlist, its SPEF (or none, to extract), output name,
# synthesis of the start, synthesis with the fix, scan chains, flow settings (stamp only), constraints,
# start DEF
define fix_eco
	rm -rf $(1) && mkdir -p $(1) $(FLOW_WORK)/results/asap7/cibch_tx/fix_$(5) $(FLOW_WORK)/logs/asap7/cibch_tx/fix_$(5)
	$(PYTHON) scripts/cone_diff.py --old $(6) --new $(7) --layout $(3) $(HANDSHAKE_LEFS) \
		$(addprefix --liberty ,$(filter-out %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(call view_libs,SS))) \
		--edits $(1)/edits.tcl --summary $(1)/cone_diff.txt
	HANDSHAKE_BASE_ODB=$(abspath $(2)) HANDSHAKE_SPEF=$(if $(4),$(abspath $(4))) HANDSHAKE_NAME=$(5) \
		HANDSHAKE_DIR=$(abspath $(1)) HANDSHAKE_EDITS=$(abspath $(1))/edits.tcl \
		HANDSHAKE_CHAINS_IN=$(abspath $(8)) HANDSHAKE_THREADS=$(HANDSHAKE_THREADS) \
		HANDSHAKE_SLOW_LIBS="$(call view_libs,SS)" HANDSHAKE_FAST_LIBS="$(call view_libs,FF)" \
		HANDSHAKE_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HANDSHAKE_WINDOW_UM=8 \
		HANDSHAKE_HOLD_CELL=BUFx2_ASAP7_75t_R HOLD_SLACK_MARGIN=$(call fix_flow_setting,HOLD_SLACK_MARGIN) \
		BLOCK_SDC=$(abspath $(10)) FLOW_DIR=$(abspath flow) \
		MIN_ROUTING_LAYER=$(call fix_flow_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call fix_flow_setting,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call fix_flow_setting,MIN_CLK_ROUTING_LAYER) \
		FILL_CELLS="$(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))" \
		$(OPENROAD_EXE) -threads $(HANDSHAKE_THREADS) -exit eco/handshake.tcl > $(1)/handshake.log 2>&1 \
		|| { tail -30 $(1)/handshake.log; exit 1; }
	grep -E '^(Before|After):|^Cells|^Macros moved [0-9]|^Hold buffers [0-9]' $(1)/handshake.log $(1)/changes.txt
	$(PYTHON) scripts/handshake_pins.py --netlist $(3) --netlist $(1)/$(5).v --out $(1)/handshake_pins.txt
	$(METAL_ENV) BLOCK_SDC=$(abspath $(10)) METAL_DEF=$(abspath $(11)) METAL_PINS=$(abspath $(1))/handshake_pins.txt \
		METAL_REPORT=$(abspath $(1))/timing_start.tsv \
		$(OPENROAD_EXE) -threads $(HANDSHAKE_THREADS) -exit eco/metal_timing.tcl > $(1)/timing_start.log 2>&1 \
		|| { tail -30 $(1)/timing_start.log; exit 1; }
	$(METAL_ENV) BLOCK_SDC=$(abspath $(10)) METAL_DEF=$(abspath $(1))/$(5).def METAL_PINS=$(abspath $(1))/handshake_pins.txt \
		METAL_REPORT=$(abspath $(1))/timing_fixed.tsv \
		$(OPENROAD_EXE) -threads $(HANDSHAKE_THREADS) -exit eco/metal_timing.tcl > $(1)/timing_fixed.log 2>&1 \
		|| { tail -30 $(1)/timing_fixed.log; exit 1; }
	paste $(1)/timing_start.tsv $(1)/timing_fixed.tsv | cut -f1-3,5-6 > $(1)/timing_table.tsv
	cp $(1)/$(5).def $(FLOW_WORK)/results/asap7/cibch_tx/fix_$(5)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=fix_$(5) do-gds
	cp $(FLOW_WORK)/results/asap7/cibch_tx/fix_$(5)/6_final.gds $(1)/$(5).gds
endef

# the release 1.0 settings that every later flow keeps
fix_flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

# each revision is redone when the content of its inputs changes, not their dates
FIX_1_6_DIR = $(FIX_ECO_DIR)/1_6
FIX_ECO_1_6_DIR = $(FIX_ECO_DIR)/eco_1_6
FIX_1200_1_6_DIR = $(FIX_ECO_DIR)/1200_1_6
FIX_ECO_1200_1_6_DIR = $(FIX_ECO_DIR)/eco_1200_1_6

.PHONY: fix-eco fix-eco-1-6 fix-eco-eco-1-6 fix-eco-1200-1-6 fix-eco-eco-1200-1-6 fix-eco-stamps
fix-eco: fix-eco-1-6 fix-eco-eco-1-6 fix-eco-1200-1-6 fix-eco-eco-1200-1-6

fix-eco-1-6: r12-final fix-synth
	$(flow_1_2) $(FIX_1_6_DIR)/cibch_tx_1_6.gds

fix-eco-eco-1-6: r12-eco fix-synth
	$(flow_1_2) $(FIX_ECO_1_6_DIR)/cibch_tx_eco_1_6.gds

fix-eco-1200-1-6: r13-final fix-grade-synth
	$(flow_1200) $(FIX_1200_1_6_DIR)/cibch_tx_1200_1_6.gds

fix-eco-eco-1200-1-6: r13-eco fix-grade-synth
	$(flow_1200) $(FIX_ECO_1200_1_6_DIR)/cibch_tx_eco_1200_1_6.gds

$(FIX_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(FLOW_1_2_RESULTS)/6_final.,odb v spef def) $(FLOW_1_2_RESULTS)/scan_chains.tsv \
		$(HANDSHAKE_SYNTH) $(FIX_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk $(FLOW_1_2_CONFIG) constraints/cibch_tx_func.sdc)

$(FIX_ECO_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(ECO_1_2_DIR)/cibch_tx_eco.,odb v def) $(FLOW_1_2_RESULTS)/scan_chains.tsv \
		$(HANDSHAKE_SYNTH) $(FIX_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk $(FLOW_1_2_CONFIG) constraints/cibch_tx_func.sdc)

$(FIX_1200_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(FLOW_1200_RESULTS)/6_final.,odb v spef def) $(FLOW_1200_RESULTS)/scan_chains.tsv \
		$(GRADE_SYNTH) $(FIX_GRADE_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk $(FLOW_1200_CONFIG) $(GRADE_SDC))

$(FIX_ECO_1200_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(ECO_1200_DIR)/cibch_tx_eco.,odb v def) $(FLOW_1200_RESULTS)/scan_chains.tsv \
		$(GRADE_SYNTH) $(FIX_GRADE_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk $(FLOW_1200_CONFIG) $(GRADE_SDC))

$(FIX_1_6_DIR)/cibch_tx_1_6.gds: $(FIX_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_1_6_DIR),$(FLOW_1_2_RESULTS)/6_final.odb,$(FLOW_1_2_RESULTS)/6_final.v,$\
		$(FLOW_1_2_RESULTS)/6_final.spef,cibch_tx_1_6,$(HANDSHAKE_SYNTH),$(FIX_SYNTH),$\
		$(FLOW_1_2_RESULTS)/scan_chains.tsv,$(FLOW_1_2_CONFIG),constraints/cibch_tx_func.sdc,$(FLOW_1_2_RESULTS)/6_final.def)

$(FIX_ECO_1_6_DIR)/cibch_tx_eco_1_6.gds: $(FIX_ECO_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_ECO_1_6_DIR),$(ECO_1_2_DIR)/cibch_tx_eco.odb,$(ECO_1_2_DIR)/cibch_tx_eco.v,,$\
		cibch_tx_eco_1_6,$(HANDSHAKE_SYNTH),$(FIX_SYNTH),$\
		$(FLOW_1_2_RESULTS)/scan_chains.tsv,$(FLOW_1_2_CONFIG),constraints/cibch_tx_func.sdc,$(ECO_1_2_DIR)/cibch_tx_eco.def)

$(FIX_1200_1_6_DIR)/cibch_tx_1200_1_6.gds: $(FIX_1200_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_1200_1_6_DIR),$(FLOW_1200_RESULTS)/6_final.odb,$(FLOW_1200_RESULTS)/6_final.v,$\
		$(FLOW_1200_RESULTS)/6_final.spef,cibch_tx_1200_1_6,$(GRADE_SYNTH),$(FIX_GRADE_SYNTH),$\
		$(FLOW_1200_RESULTS)/scan_chains.tsv,$(FLOW_1200_CONFIG),$(GRADE_SDC),$(FLOW_1200_RESULTS)/6_final.def)

$(FIX_ECO_1200_1_6_DIR)/cibch_tx_eco_1200_1_6.gds: $(FIX_ECO_1200_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_ECO_1200_1_6_DIR),$(ECO_1200_DIR)/cibch_tx_eco.odb,$(ECO_1200_DIR)/cibch_tx_eco.v,,$\
		cibch_tx_eco_1200_1_6,$(GRADE_SYNTH),$(FIX_GRADE_SYNTH),$\
		$(FLOW_1200_RESULTS)/scan_chains.tsv,$(FLOW_1200_CONFIG),$(GRADE_SDC),$(ECO_1200_DIR)/cibch_tx_eco.def)

# release 1.6 functional ECO of the spare-cell revisions, whose spares hold no flop with an
# asynchronous set and clear; each stops unless its rebuilt start gives the committed digest
FIX_METAL_SYNTH = $(FIX_METAL_DIR)/synth/cibch_tx.v
FIX_METAL_1_6_DIR = $(FIX_ECO_DIR)/1_6_metal
FIX_METAL_ECO_1_6_DIR = $(FIX_ECO_DIR)/eco_1_6_metal
FIX_RECT_1_6_DIR = $(FIX_ECO_DIR)/rect_1_6

.PHONY: fix-metal-eco fix-metal-eco-1-6 fix-metal-eco-eco-1-6 fix-metal-eco-rect-1-6
fix-metal-eco: fix-metal-eco-1-6 fix-metal-eco-eco-1-6 fix-metal-eco-rect-1-6

fix-metal-eco-1-6: metal-fix-base fix-metal-synth
	$(MAKE) metal-start-digest-cibch_tx_1_4_metal
	$(flow_1_4) $(FIX_METAL_1_6_DIR)/cibch_tx_1_6_metal.gds

fix-metal-eco-eco-1-6: metal-fix-eco fix-metal-synth
	$(MAKE) metal-start-digest-cibch_tx_eco_1_4_metal
	$(flow_1_4) $(FIX_METAL_ECO_1_6_DIR)/cibch_tx_eco_1_6_metal.gds

fix-metal-eco-rect-1-6: rect-final fix-metal-synth
	$(MAKE) metal-start-digest-cibch_tx_rect
	$(flow_rect) $(FIX_RECT_1_6_DIR)/cibch_tx_rect_1_6.gds

$(FIX_METAL_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(METAL_1_4_DIR)/cibch_tx_1_4_metal.,odb v def) $(FLOW_1_4_RESULTS)/scan_chains.tsv \
		$(HANDSHAKE_SYNTH) $(FIX_METAL_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk $(FLOW_1_4_CONFIG) constraints/cibch_tx_func.sdc)

$(FIX_METAL_ECO_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.,odb v def) \
		$(FLOW_1_4_RESULTS)/scan_chains.tsv $(HANDSHAKE_SYNTH) $(FIX_METAL_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk \
		$(FLOW_1_4_CONFIG) constraints/cibch_tx_func.sdc)

$(FIX_RECT_1_6_DIR)/inputs.sha256: fix-eco-stamps
	$(call handshake_stamp,$(addprefix $(FLOW_RECT_RESULTS)/6_final.,odb v spef def) $(FLOW_RECT_RESULTS)/scan_chains.tsv \
		$(METAL_SYNTH) $(FIX_METAL_SYNTH) $(FIX_ECO_SCRIPTS) flow/config.mk $(FLOW_RECT_CONFIG) constraints/cibch_tx_func.sdc)

$(FIX_METAL_1_6_DIR)/cibch_tx_1_6_metal.gds: $(FIX_METAL_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_METAL_1_6_DIR),$(METAL_1_4_DIR)/cibch_tx_1_4_metal.odb,$(METAL_1_4_DIR)/cibch_tx_1_4_metal.v,,$\
		cibch_tx_1_6_metal,$(HANDSHAKE_SYNTH),$(FIX_METAL_SYNTH),$\
		$(FLOW_1_4_RESULTS)/scan_chains.tsv,$(FLOW_1_4_CONFIG),constraints/cibch_tx_func.sdc,$(METAL_1_4_DIR)/cibch_tx_1_4_metal.def)

$(FIX_METAL_ECO_1_6_DIR)/cibch_tx_eco_1_6_metal.gds: $(FIX_METAL_ECO_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_METAL_ECO_1_6_DIR),$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.odb,$\
		$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.v,,cibch_tx_eco_1_6_metal,$(HANDSHAKE_SYNTH),$(FIX_METAL_SYNTH),$\
		$(FLOW_1_4_RESULTS)/scan_chains.tsv,$(FLOW_1_4_CONFIG),constraints/cibch_tx_func.sdc,$\
		$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.def)

$(FIX_RECT_1_6_DIR)/cibch_tx_rect_1_6.gds: $(FIX_RECT_1_6_DIR)/inputs.sha256
	$(call fix_eco,$(FIX_RECT_1_6_DIR),$(FLOW_RECT_RESULTS)/6_final.odb,$(FLOW_RECT_RESULTS)/6_final.v,$\
		$(FLOW_RECT_RESULTS)/6_final.spef,cibch_tx_rect_1_6,$(METAL_SYNTH),$(FIX_METAL_SYNTH),$\
		$(FLOW_RECT_RESULTS)/scan_chains.tsv,$(FLOW_RECT_CONFIG),constraints/cibch_tx_func.sdc,$(FLOW_RECT_RESULTS)/6_final.def)
