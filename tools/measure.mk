# hold buffers, hold need, flow against sign-off hold, clock arrivals and power of one revision
# HOLD_BUILD is the build folder that holds the revision; outputs go to build/measure/<revision>
HOLD_REVISION ?= handshake
HOLD_BUILD ?= build
HOLD_OUT ?= build/measure/$(HOLD_REVISION)
HOLD_MARGIN ?= 10
HOLD_NEAR ?= 20
# a file of 'class margin_ps' lines when the flow repairs each class to its own margin
HOLD_CLASS_MARGINS ?=
HOLD_THREADS ?= 4
HOLD_BUFFER_PATTERN ?= (^|_)hold[0-9]+$$
HOLD_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HOLD_SDC_FILE ?= constraints/cibch_tx_func.sdc
# laypnr times the inputs of a gate that carry one signal as switching together, and sign-off's
# timer takes them one by one. Left on, it gave up to 13 ps less hold slack than sign-off on 508
# flop-to-flop endpoints of the release 1.2 base, so the session that stands for sign-off turns it off.
HOLD_TIMER_SETTINGS ?= set_joint_inputs 0
HOLD_FLOW_10 = $(HOLD_BUILD)/flow/results/asap7/cibch_tx/base
HOLD_FLOW_12 = $(HOLD_BUILD)/flow_1_2/results/asap7/cibch_tx/base
HOLD_FLOW_1200 = $(HOLD_BUILD)/flow_1200/results/asap7/cibch_tx/base

# final layout, flow stage after global route, sign-off folder and the base's sign-off of each revision
hold_layout_base = $(HOLD_FLOW_10)/6_final.odb
hold_layout_eco = $(HOLD_BUILD)/eco/cibch_tx_eco.odb
hold_layout_handshake = $(HOLD_BUILD)/handshake/base/cibch_tx_handshake.odb
hold_layout_eco_handshake = $(HOLD_BUILD)/handshake/eco/cibch_tx_eco_handshake.odb
hold_layout_base_1_2 = $(HOLD_FLOW_12)/6_final.odb
hold_layout_eco_1_2 = $(wildcard $(HOLD_BUILD)/eco_1_2/*.odb)
hold_layout_base_1200 = $(HOLD_FLOW_1200)/6_final.odb
hold_layout_eco_1200 = $(wildcard $(HOLD_BUILD)/eco_1200/*.odb)
hold_grt_base_1_2 = $(HOLD_FLOW_12)/5_1_grt
hold_grt_eco_1_2 = $(HOLD_FLOW_12)/5_1_grt
hold_grt_base_1200 = $(HOLD_FLOW_1200)/5_1_grt
hold_grt_eco_1200 = $(HOLD_FLOW_1200)/5_1_grt
hold_signoff_base = cibch_tx
hold_signoff_eco = cibch_tx_eco
hold_signoff_handshake = cibch_tx_handshake
hold_signoff_eco_handshake = cibch_tx_eco_handshake
hold_signoff_base_1_2 = cibch_tx_1_2
hold_signoff_eco_1_2 = cibch_tx_eco_1_2
hold_signoff_base_1200 = cibch_tx_1200
hold_signoff_eco_1200 = cibch_tx_eco_1200
hold_base_eco = cibch_tx
hold_base_eco_handshake = cibch_tx_handshake
hold_base_eco_1_2 = cibch_tx_1_2
hold_base_eco_1200 = cibch_tx_1200

HOLD_LAYOUT ?= $(hold_layout_$(HOLD_REVISION))
HOLD_GRT ?= $(or $(hold_grt_$(HOLD_REVISION)),$(HOLD_FLOW_10)/5_1_grt)
HOLD_SIGNOFF ?= $(HOLD_BUILD)/signoff/$(hold_signoff_$(HOLD_REVISION))
HOLD_BASE_SIGNOFF ?= $(if $(hold_base_$(HOLD_REVISION)),$(HOLD_BUILD)/signoff/$(hold_base_$(HOLD_REVISION)))

.PHONY: hold-report hold-report-1-1 hold-margins

hold-report:
	$(if $(filter 1,$(words $(HOLD_LAYOUT))),,$(error want one layout for $(HOLD_REVISION), found '$(HOLD_LAYOUT)'))
	@for file in $(HOLD_LAYOUT) $(HOLD_GRT).odb $(HOLD_GRT).sdc $(HOLD_SIGNOFF)/report.json \
		$(HOLD_SIGNOFF)/parasitics/FF.spef $(if $(HOLD_BASE_SIGNOFF),$(HOLD_BASE_SIGNOFF)/report.json); do \
		test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -rf $(HOLD_OUT) && mkdir -p $(HOLD_OUT)/work
	$(PYTHON) scripts/hold_report.py select --signoff $(HOLD_SIGNOFF) --out $(HOLD_OUT)/work/endpoints.txt
	HOLD_LIBS="$(call view_libs,FF)" HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics/FF.spef \
		HOLD_SDC=$(HOLD_SDC_FILE) HOLD_ENDPOINTS=$(HOLD_OUT)/work/endpoints.txt HOLD_WORK=$(HOLD_OUT)/work \
		HOLD_TIMER_SETTINGS="$(HOLD_TIMER_SETTINGS)" \
		$(OPENROAD_EXE) -threads $(HOLD_THREADS) -exit scripts/hold_signoff_timing.tcl \
		> $(HOLD_OUT)/signoff_timing.log 2>&1 || { tail -5 $(HOLD_OUT)/signoff_timing.log; exit 1; }
	HOLD_SLOW_LIBS="$(call view_libs,SS)" HOLD_FAST_LIBS="$(call view_libs,FF)" HOLD_GRT_ODB=$(HOLD_GRT).odb \
		HOLD_GRT_SDC=$(HOLD_GRT).sdc HOLD_PLATFORM=$(HOLD_PLATFORM) HOLD_OUT=$(HOLD_OUT)/work/flow_slack.tsv \
		$(OPENROAD_EXE) -threads $(HOLD_THREADS) -exit scripts/hold_flow_slack.tcl \
		> $(HOLD_OUT)/flow_slack.log 2>&1 || { tail -5 $(HOLD_OUT)/flow_slack.log; exit 1; }
	$(PYTHON) scripts/hold_report.py report --name $(HOLD_REVISION) --work $(HOLD_OUT)/work \
		--signoff $(HOLD_SIGNOFF) $(if $(HOLD_BASE_SIGNOFF),--base-signoff $(HOLD_BASE_SIGNOFF)) \
		--layout $(HOLD_LAYOUT) --grt $(HOLD_GRT).odb --margin $(HOLD_MARGIN) --near $(HOLD_NEAR) \
		$(if $(HOLD_CLASS_MARGINS),--class-margins $(HOLD_CLASS_MARGINS)) \
		--pattern '$(HOLD_BUFFER_PATTERN)'

# the four revisions of release 1.1 and the margins derived from both handshake revisions
hold-report-1-1:
	for revision in base eco handshake eco_handshake; do \
		$(MAKE) --no-print-directory hold-report HOLD_REVISION=$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory hold-margins

HOLD_MARGIN_BASE ?= build/measure/handshake/summary.json
HOLD_MARGIN_ECO ?= build/measure/eco_handshake/summary.json
hold-margins:
	$(PYTHON) scripts/hold_report.py margins --base $(HOLD_MARGIN_BASE) --eco $(HOLD_MARGIN_ECO) \
		--out $(dir $(HOLD_MARGIN_BASE))margins.txt

# hold cells by endpoint class on one stage database, traced in the netlist alone
HOLD_STAGE_ODB ?=
HOLD_CLASSES_OUT ?= build/measure/classes/$(basename $(notdir $(HOLD_STAGE_ODB)))
HOLD_CELL_PATTERN ?= ^(hold[0-9]+|hold_.*|eco_hs_hold[0-9]+)$$

.PHONY: hold-classes
hold-classes:
	@test -n "$(HOLD_STAGE_ODB)" || { echo "HOLD_STAGE_ODB is not set"; exit 1; }
	@test -f $(HOLD_STAGE_ODB) || { echo "missing $(HOLD_STAGE_ODB)"; exit 1; }
	rm -rf $(HOLD_CLASSES_OUT) && mkdir -p $(HOLD_CLASSES_OUT)
	HOLD_STAGE_ODB=$(HOLD_STAGE_ODB) HOLD_NETLIST=$(HOLD_CLASSES_OUT)/netlist.tsv \
		$(OPENROAD_EXE) -threads $(HOLD_THREADS) -exit scripts/hold_classes_netlist.tcl \
		> $(HOLD_CLASSES_OUT)/netlist.log 2>&1 || { tail -5 $(HOLD_CLASSES_OUT)/netlist.log; exit 1; }
	$(PYTHON) scripts/hold_classes.py --work $(HOLD_CLASSES_OUT) --layout $(HOLD_STAGE_ODB) \
		--pattern '$(HOLD_CELL_PATTERN)' --out $(HOLD_CLASSES_OUT)

# both revisions of release 1.2, each class against the margin that the release 1.2 flow repairs it to
HOLD_MARGINS_1_2 ?= build/measure/margins_1_2.txt

.PHONY: hold-report-1-2
hold-report-1-2:
	mkdir -p $(dir $(HOLD_MARGINS_1_2))
	sed -n 's/^export HOLD_MARGIN_\([A-Z]*\) = \([0-9.]*\)$$/\1 \2/p' flow/config_1_2.mk | tr A-Z a-z > $(HOLD_MARGINS_1_2)
	test $$(wc -l < $(HOLD_MARGINS_1_2)) -eq 5 || { echo "want five class margins in flow/config_1_2.mk"; exit 1; }
	for revision in base_1_2 eco_1_2; do \
		$(MAKE) --no-print-directory hold-report HOLD_REVISION=$$revision HOLD_CLASS_MARGINS=$(HOLD_MARGINS_1_2) || exit 1; \
	done

# both revisions of the grade, timed with the grade's constraints, each class against the margin
# that the grade's flow repairs it to
# The grade's settings include release 1.2's, so the margins are read from every file in the order
# in which make reads them, and a class set again in a later file takes that file's margin.
HOLD_MARGINS_1200 ?= build/measure/margins_1200.txt
HOLD_SDC_1200 ?= constraints/cibch_tx_1200_func.sdc
HOLD_CONFIG_1200 ?= flow/config_1200.mk
flow_settings_files = $(foreach included,$(shell sed -n 's/^include .*[^a-z0-9_.]\([a-z0-9_.]*\.mk\)$$/\1/p' $(1)),\
	$(call flow_settings_files,$(dir $(1))$(included))) $(1)

.PHONY: hold-report-1200
hold-report-1200:
	mkdir -p $(dir $(HOLD_MARGINS_1200))
	sed -n 's/^export HOLD_MARGIN_\([A-Z]*\) = \([0-9.]*\)$$/\1 \2/p' $(strip $(call flow_settings_files,$(HOLD_CONFIG_1200))) \
		| tr A-Z a-z | awk '{margin[$$1] = $$2} END {for (class in margin) print class, margin[class]}' | sort \
		> $(HOLD_MARGINS_1200)
	test $$(wc -l < $(HOLD_MARGINS_1200)) -eq 5 || { echo "want five class margins in $(HOLD_CONFIG_1200)"; exit 1; }
	for revision in base_1200 eco_1200; do \
		$(MAKE) --no-print-directory hold-report HOLD_REVISION=$$revision HOLD_CLASS_MARGINS=$(HOLD_MARGINS_1200) \
			HOLD_SDC_FILE=$(HOLD_SDC_1200) || exit 1; \
	done
