# trial of the release 1.2 chain restitch on a post-tree database, on the router's binary
RESTITCH_ODB ?=
RESTITCH_DIR ?= build/restitch
RESTITCH_THREADS ?= 4

.PHONY: restitch-trial
restitch-trial:
	$(if $(RESTITCH_ODB),,$(error RESTITCH_ODB names no database))
	rm -rf $(RESTITCH_DIR)
	mkdir -p $(RESTITCH_DIR)
	RESTITCH_ODB=$(abspath $(RESTITCH_ODB)) RESTITCH_SLOW_LIBS="$(call view_libs,SS)" \
		RESTITCH_FAST_LIBS="$(call view_libs,FF)" BLOCK_SDC=$(abspath constraints/cibch_tx_func.sdc) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(RESTITCH_DIR)) \
		$(OPENROAD_EXE) -threads $(RESTITCH_THREADS) -exit scripts/restitch_trial.tcl \
		> $(RESTITCH_DIR)/restitch.log 2>&1 || { tail -20 $(RESTITCH_DIR)/restitch.log; exit 1; }
	grep -E '^Scan (chain|input)' $(RESTITCH_DIR)/restitch.log
