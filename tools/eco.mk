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
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

.PHONY: handshake-src handshake-src-stamp handshake-synth handshake-eqcheck
handshake-src: $(HANDSHAKE_SRC)/rtl/files.f

$(HANDSHAKE_STAMP): handshake-src-stamp
	@mkdir -p $(@D)
	@sha256sum $(HANDSHAKE_COPIED) $(HANDSHAKE_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
