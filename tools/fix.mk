# release 1.6: the core-bound handshake fix, applied after the patches of each function
FIX_PATCH = eco/handshake_1_6/rtl.patch
FIX_BENCH_PATCH = $(wildcard eco/handshake_1_6/bench.patch)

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

.PHONY: fix-src fix-src-stamp fix-metal-src fix-metal-src-stamp
fix-src: $(FIX_SRC)/rtl/files.f
fix-metal-src: $(FIX_METAL_SRC)/rtl/files.f

# the copies are redone when the content of the patches or of the copied files changes
$(FIX_STAMP): fix-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(FIX_PATCHES) > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FIX_METAL_STAMP): fix-metal-src-stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDSHAKE_COPIED) $(FIX_METAL_PATCHES) > $$new && \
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

# synthesis and equivalence of each fixed RTL with the base's script and settings, and the
# grade's synthesis at 833 ps
FIX_GRADE_SYNTH_DIR ?= $(FIX_DIR)/synth_1200

.PHONY: fix-synth fix-equivalence fix-metal-synth fix-metal-equivalence fix-grade-synth fix-grade-equivalence
fix-synth: fix-src
	$(MAKE) synth RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_DIR)/synth

fix-equivalence: fix-synth
	$(MAKE) eqcheck RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_DIR)/synth

fix-metal-synth: fix-metal-src
	$(MAKE) synth RTL_DIR=$(FIX_METAL_SRC)/rtl SYNTH_DIR=$(FIX_METAL_DIR)/synth

fix-metal-equivalence: fix-metal-synth
	$(MAKE) eqcheck RTL_DIR=$(FIX_METAL_SRC)/rtl SYNTH_DIR=$(FIX_METAL_DIR)/synth

fix-grade-synth: fix-src
	$(MAKE) synth RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

fix-grade-equivalence: fix-grade-synth
	$(MAKE) eqcheck RTL_DIR=$(FIX_SRC)/rtl SYNTH_DIR=$(FIX_GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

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
