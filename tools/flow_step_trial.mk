# trial of the pin branch move and the pl_valid hold repair of release 1.2 on a saved post-tree
# database, each case in its own session of the router's binary
TRIAL_ODB ?=
TRIAL_DIR ?= build/flow_step_trial
TRIAL_THREADS ?= 4
TRIAL_CASES ?= pin_branch_kept pin_branch_reverted valid_hold
TRIAL_LATE_CELL ?= BUFx2_ASAP7_75t_R
TRIAL_LATE_COUNT ?= 2
TRIAL_LATE_LOW ?= 15
TRIAL_LATE_HIGH ?= 30
TRIAL_NEAREST_TOLERANCE ?= 1
TRIAL_REVERT_INPUT_MIN ?= 140
TRIAL_REVERT_FLOP_MARGIN ?= 40
TRIAL_VALID_MARGIN ?= 45
TRIAL_VALID_PROTECTED ?= u_sequencer.*
TRIAL_SETUP_TOLERANCE ?= 0.5

# the hold margins as the release 1.2 flow exports them
trial_margins = $(shell sed -n 's/^export \(HOLD_MARGIN_[A-Z]*\) = \([0-9.]*\)$$/\1=\2/p' flow/config_1_2.mk)

.PHONY: flow-step-trial
flow-step-trial:
	$(if $(TRIAL_ODB),,$(error TRIAL_ODB names no database))
	$(if $(filter 5,$(words $(trial_margins))),,$(error want five hold margins in flow/config_1_2.mk, found '$(trial_margins)'))
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	@failed=""; for case in $(TRIAL_CASES); do \
		echo "flow-step-trial: $$case"; \
		$(trial_margins) TRIAL_CASE=$$case TRIAL_ODB=$(abspath $(TRIAL_ODB)) TRIAL_DIR=$(abspath $(TRIAL_DIR)) \
			TRIAL_SLOW_LIBS="$(call view_libs,SS)" TRIAL_FAST_LIBS="$(call view_libs,FF)" \
			BLOCK_SDC=$(abspath constraints/cibch_tx_func.sdc) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			FLOW_DIR=$(abspath flow) TRIAL_LATE_CELL=$(TRIAL_LATE_CELL) TRIAL_LATE_COUNT=$(TRIAL_LATE_COUNT) \
			TRIAL_LATE_LOW=$(TRIAL_LATE_LOW) TRIAL_LATE_HIGH=$(TRIAL_LATE_HIGH) TRIAL_NEAREST_TOLERANCE=$(TRIAL_NEAREST_TOLERANCE) \
			TRIAL_REVERT_INPUT_MIN=$(TRIAL_REVERT_INPUT_MIN) TRIAL_REVERT_FLOP_MARGIN=$(TRIAL_REVERT_FLOP_MARGIN) \
			TRIAL_VALID_MARGIN=$(TRIAL_VALID_MARGIN) TRIAL_VALID_PROTECTED='$(TRIAL_VALID_PROTECTED)' \
			TRIAL_SETUP_TOLERANCE=$(TRIAL_SETUP_TOLERANCE) \
			$(OPENROAD_EXE) -threads $(TRIAL_THREADS) -exit scripts/flow_step_trial.tcl \
			> $(TRIAL_DIR)/$$case.log 2>&1; status=$$?; \
		grep -E '^(Saved database|Flops of clk|With the|After the step|Gate on|Nearest|Step.s pick|Trial|Gate clock|Pin branch|pl_valid|Hold delay|Cell  |hold_valid|Worst setup|Error)' \
			$(TRIAL_DIR)/$$case.log; \
		if [ $$status -ne 0 ] || ! grep -q "^Trial $$case: every check passed" $(TRIAL_DIR)/$$case.log; then \
			echo "flow-step-trial: $$case failed (exit $$status), log $(TRIAL_DIR)/$$case.log"; failed="$$failed $$case"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flow-step-trial: failed:$$failed"; exit 1; fi; \
	echo "flow-step-trial: every case passed"
