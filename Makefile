# cibch_tx: make ci for the landing checks, make signoff for the whole sign-off from a clean checkout
SHELL := /bin/bash

include tools/tools.mk
include tools/flow.mk
include tools/verif.mk
include tools/eco.mk
include tools/handshake.mk
include tools/measure.mk
include tools/restitch.mk
include tools/flow_step_trial.mk
include tools/checks.mk
include tools/metal.mk
include tools/fix.mk
include formal/handshake_proofs.mk
include formal/survivor_proofs.mk
include formal/handshake_safety.mk
include eco/handshake_1_6/digests.mk

SIGNOFF ?= signoff
CONFIG := signoff/cibch_tx.toml
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v

.PHONY: all ci model-test place picture signoff-function signoff-function-handshake signoff-function-1200 \
	signoff-function-metal \
	signoff-early check-floorplan \
	equivalence-place

all: place

ci:
	scripts/ci.sh

model-test:
	python3 tests/test_model.py

place: flow-place

# function checks that need only the sources, of release 1.0, of the handshake change and of the grade
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-function-handshake: handshake-src
	$(SIGNOFF) run signoff/cibch_tx_handshake.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_handshake

signoff-function-1200: handshake-src
	$(SIGNOFF) run signoff/cibch_tx_1200.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_1200

signoff-function-metal: metal-src
	$(SIGNOFF) run signoff/cibch_tx_1_4_metal.toml --only lock,design,bench \
		--out build/signoff/function_metal

# the same checks, with coverage and mutants, on the delivered RTL of both functions
.PHONY: signoff-function-fix signoff-function-fix-metal
signoff-function-fix: fix-src
	$(SIGNOFF) run signoff/cibch_tx_1_6.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_1_6

signoff-function-fix-metal: fix-metal-src
	$(SIGNOFF) run signoff/cibch_tx_1_6_metal.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_1_6_metal

# proofs of the mutants that the testbench leaves alive, for every RTL version; not a landing check,
# because they take minutes
.PHONY: mutant-proofs
mutant-proofs: handshake-proofs handshake-proofs-1-4 survivor-proofs

# constraints and taps on the placed design
signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(FLOW_RESULTS)/scan_chains.tsv

equivalence-place: place
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=build/synth/equivalence_place

# floorplan and scan shift checks of a restitch trial's layout, netlist and chains
.PHONY: restitch-check
restitch-check:
	python3 scripts/check_floorplan.py --def $(RESTITCH_DIR)/cibch_tx_restitched.def \
		--chains $(RESTITCH_DIR)/scan_chains.tsv
	$(MAKE) verif-scan SCAN_NETLIST=$(RESTITCH_DIR)/cibch_tx_restitched.v SCAN_CHAINS=$(RESTITCH_DIR)/scan_chains.tsv \
		VERIF_DIR=$(RESTITCH_DIR)/verif

# layout picture of the placed design
picture: place
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath build/flow/reports/3_place.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > build/flow/picture.log 2>&1

# hand-off views of both revisions: GDS, abstract LEF, netlist, SPEF, SDC of each mode, Liberty at SS, TT and FF
VIEW_DIR := build/views
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_VTS := RVT LVT SLVT
view_libs = $(foreach vt,$(VIEW_VTS),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow) VIEW_SDC_DIR=$(abspath constraints) \
	VIEW_SDC_NAME=$(or $(5),cibch_tx)

# one revision: its folder, routed database, GDS, DEF and, for a speed grade, the name of its constraints
define write_views
	rm -rf $(VIEW_DIR)/$(1) && mkdir -p $(VIEW_DIR)/$(1)/logs
	$(VIEW_ENV) VIEW_ODB=$(abspath $(2)) VIEW_DIR=$(abspath $(VIEW_DIR)/$(1)) \
		$(OPENROAD_EXE) -threads 4 -exit flow/views_design.tcl > $(VIEW_DIR)/$(1)/logs/design.log 2>&1
	@echo "timing models of $(1) at SS, TT and FF, constraints of func and shift"
	@for corner in SS TT FF; do \
		case $$corner in SS) libs="$(call view_libs,SS)";; TT) libs="$(call view_libs,TT)";; FF) libs="$(call view_libs,FF)";; esac; \
		$(VIEW_ENV) VIEW_ODB=$(abspath $(2)) VIEW_DIR=$(abspath $(VIEW_DIR)/$(1)) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
			$(OPENROAD_EXE) -threads 4 -exit flow/views.tcl > $(VIEW_DIR)/$(1)/logs/liberty_$$corner.log 2>&1 || exit 1; \
	done
	@for mode in func shift; do \
		$(VIEW_ENV) VIEW_ODB=$(abspath $(2)) VIEW_DIR=$(abspath $(VIEW_DIR)/$(1)) VIEW_MODE=$$mode VIEW_LIBS="$(call view_libs,SS)" \
			$(OPENROAD_EXE) -threads 4 -exit flow/views_sdc.tcl > $(VIEW_DIR)/$(1)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done
	cp $(3) $(VIEW_DIR)/$(1)/cibch_tx.gds
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py --views $(VIEW_DIR)/$(1) --def $(4) \
		--sdc-name $(or $(5),cibch_tx) --slow-libs "$(call view_libs,SS)"
endef

.PHONY: views views-base views-eco views-handshake views-eco-handshake views-base-1-2 views-eco-1-2 \
	views-base-1200 views-eco-1200
views: views-base views-eco views-handshake views-eco-handshake views-base-1-2 views-eco-1-2 \
	views-base-1200 views-eco-1200 views-base-1-4 views-eco-1-4 views-metal-1-4 views-metal-eco-1-4 views-rect
	ls -l $(VIEW_DIR)/base $(VIEW_DIR)/eco $(VIEW_DIR)/handshake $(VIEW_DIR)/eco_handshake \
		$(VIEW_DIR)/base_1_2 $(VIEW_DIR)/eco_1_2 $(VIEW_DIR)/base_1200 $(VIEW_DIR)/eco_1200 \
		$(VIEW_DIR)/base_1_4 $(VIEW_DIR)/eco_1_4 $(VIEW_DIR)/metal_1_4 $(VIEW_DIR)/metal_eco_1_4 $(VIEW_DIR)/rect

views-base: final
	$(call write_views,base,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.gds,$(FLOW_RESULTS)/6_final.def)

views-eco: eco
	$(call write_views,eco,$(ECO_DIR)/cibch_tx_eco.odb,$(ECO_DIR)/cibch_tx_eco.gds,$(ECO_DIR)/cibch_tx_eco.def)

# release 1.1, the handshake change on each revision
HANDSHAKE_DIR ?= build/handshake
HANDSHAKE_BASE_LAYOUT = $(HANDSHAKE_DIR)/base/cibch_tx_handshake
HANDSHAKE_ECO_LAYOUT = $(HANDSHAKE_DIR)/eco/cibch_tx_eco_handshake

views-handshake: handshake-eco-base
	$(call write_views,handshake,$(HANDSHAKE_BASE_LAYOUT).odb,$(HANDSHAKE_BASE_LAYOUT).gds,$(HANDSHAKE_BASE_LAYOUT).def)

views-eco-handshake: handshake-eco-eco
	$(call write_views,eco_handshake,$(HANDSHAKE_ECO_LAYOUT).odb,$(HANDSHAKE_ECO_LAYOUT).gds,$(HANDSHAKE_ECO_LAYOUT).def)

# release 1.2: a new implementation of the release 1.1 function with its own flow settings,
# and its framer growth
FLOW_1_2_WORK ?= build/flow_1_2
FLOW_1_2_CONFIG = flow/config_1_2.mk
FLOW_1_2_RESULTS = $(FLOW_1_2_WORK)/results/asap7/cibch_tx/base
FLOW_1_2_REPORTS = $(FLOW_1_2_WORK)/reports/asap7/cibch_tx/base
ECO_1_2_DIR ?= build/eco_1_2
flow_1_2 = $(MAKE) --no-print-directory FLOW_WORK=$(FLOW_1_2_WORK) FLOW_CONFIG=$(FLOW_1_2_CONFIG) \
	FLOW_NETLIST=$(HANDSHAKE_SYNTH)

.PHONY: r12-place r12-cts r12-grt r12-final
r12-place: handshake-synth
	$(flow_1_2) flow-place

r12-cts: handshake-synth
	$(flow_1_2) flow-cts

r12-grt: handshake-synth
	$(flow_1_2) flow-grt

r12-final: handshake-synth
	$(flow_1_2) flow-final

# the framer-growth ECO on the release 1.2 base, with the release 1.0 script
.PHONY: r12-eco
r12-eco: handshake-synth
	$(flow_1_2) ECO_DIR=$(ECO_1_2_DIR) eco

# landing checks of the release 1.2 placement: constraints and taps, the floorplan, and its
# netlist proved equal to the release 1.1 RTL
.PHONY: signoff-early-1-2 check-floorplan-1-2 equivalence-place-1-2
signoff-early-1-2: r12-place
	$(SIGNOFF) run signoff/cibch_tx_1_2.toml --early $(FLOW_1_2_RESULTS)/3_place.def --out build/signoff/early_1_2

check-floorplan-1-2: r12-place
	python3 scripts/check_floorplan.py --def $(FLOW_1_2_RESULTS)/3_place.def --chains $(FLOW_1_2_RESULTS)/scan_chains.tsv

equivalence-place-1-2: r12-place
	$(MAKE) handshake-equivalence EQ_NETLIST=$(FLOW_1_2_RESULTS)/3_place.v EQ_DIR=$(HANDSHAKE_DIR)/synth/equivalence_place_1_2

# views of release 1.2
views-base-1-2: r12-final
	$(call write_views,base_1_2,$(FLOW_1_2_RESULTS)/6_final.odb,$(FLOW_1_2_RESULTS)/6_final.gds,$(FLOW_1_2_RESULTS)/6_final.def)

views-eco-1-2: r12-eco
	$(call write_views,eco_1_2,$(ECO_1_2_DIR)/cibch_tx_eco.odb,$(ECO_1_2_DIR)/cibch_tx_eco.gds,$(ECO_1_2_DIR)/cibch_tx_eco.def)

# release 1.4: the release 1.2 flow with spare cells, its framer growth, and the metal-only fix of
# the release 1.4 function on the routed database of each
FLOW_1_4_WORK ?= build/flow_1_4
FLOW_1_4_CONFIG = flow/config_1_4.mk
FLOW_1_4_RESULTS = $(FLOW_1_4_WORK)/results/asap7/cibch_tx/base
ECO_1_4_DIR ?= build/eco_1_4
flow_1_4 = $(MAKE) --no-print-directory FLOW_WORK=$(FLOW_1_4_WORK) FLOW_CONFIG=$(FLOW_1_4_CONFIG) \
	FLOW_NETLIST=$(HANDSHAKE_SYNTH)

.PHONY: r14-place r14-cts r14-grt r14-final r14-eco metal-fix-base metal-fix-eco
r14-place: handshake-synth
	$(flow_1_4) flow-place

r14-cts: handshake-synth
	$(flow_1_4) flow-cts

r14-grt: handshake-synth
	$(flow_1_4) flow-grt

r14-final: handshake-synth
	$(flow_1_4) flow-final

r14-eco: handshake-synth
	$(flow_1_4) ECO_DIR=$(ECO_1_4_DIR) eco

metal-fix-base: r14-final
	$(flow_1_4) $(METAL_1_4_DIR)/cibch_tx_1_4_metal.gds

metal-fix-eco: r14-eco
	$(flow_1_4) METAL_1_4_ECO_BASE=$(ECO_1_4_DIR) $(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.gds

# views of release 1.4
.PHONY: views-base-1-4 views-eco-1-4 views-metal-1-4 views-metal-eco-1-4
views-base-1-4: r14-final
	$(call write_views,base_1_4,$(FLOW_1_4_RESULTS)/6_final.odb,$(FLOW_1_4_RESULTS)/6_final.gds,$(FLOW_1_4_RESULTS)/6_final.def)

views-eco-1-4: r14-eco
	$(call write_views,eco_1_4,$(ECO_1_4_DIR)/cibch_tx_eco.odb,$(ECO_1_4_DIR)/cibch_tx_eco.gds,$(ECO_1_4_DIR)/cibch_tx_eco.def)

views-metal-1-4: metal-fix-base
	$(call write_views,metal_1_4,$(METAL_1_4_DIR)/cibch_tx_1_4_metal.odb,$(METAL_1_4_DIR)/cibch_tx_1_4_metal.gds,$(METAL_1_4_DIR)/cibch_tx_1_4_metal.def)

views-metal-eco-1-4: metal-fix-eco
	$(call write_views,metal_eco_1_4,$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.odb,$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.gds,$(METAL_ECO_1_4_DIR)/cibch_tx_eco_1_4_metal.def)

# close view of the metal-only fix on the spare-cell base, with the spares that it took
.PHONY: picture-metal
METAL_PICTURE ?= $(METAL_1_4_DIR)/picture/spares_taken.png
picture-metal: metal-fix-base
	mkdir -p $(dir $(METAL_PICTURE))
	rm -f $(METAL_PICTURE)
	awk 'NR > 1 {print $$2}' $(METAL_1_4_DIR)/spares_used.tsv > $(METAL_PICTURE:.png=.txt)
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(METAL_1_4_DIR)/cibch_tx_1_4_metal.def) \
		PICTURE_PNG=$(abspath $(METAL_PICTURE)) PICTURE_CELLS=$(abspath $(METAL_PICTURE:.png=.txt)) \
		PICTURE_GATES_LABEL="spares taken by the fix" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture_eco_cells.tcl > $(METAL_PICTURE:.png=.log) 2>&1 \
		|| { tail -20 $(METAL_PICTURE:.png=.log); exit 1; }
	grep '^picture:' $(METAL_PICTURE:.png=.log)

# close view of the release 1.6 ECO on the spare-cell base, with the cells that it added and the
# registers of the joint reset that it replaced
.PHONY: picture-fix-metal
FIX_METAL_PICTURE ?= $(FIX_ECO_DIR)/1_6_metal/picture/eco_cells.png
picture-fix-metal: fix-metal-eco-1-6
	mkdir -p $(dir $(FIX_METAL_PICTURE))
	rm -f $(FIX_METAL_PICTURE)
	awk '/^(Added cells|Replaced registers)/ {listed = 1; next} /^[^ ]/ {listed = 0} listed {print $$1}' \
		$(FIX_ECO_DIR)/1_6_metal/changes.txt > $(FIX_METAL_PICTURE:.png=.txt)
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(FIX_ECO_DIR)/1_6_metal/cibch_tx_1_6_metal.def) \
		PICTURE_PNG=$(abspath $(FIX_METAL_PICTURE)) PICTURE_CELLS=$(abspath $(FIX_METAL_PICTURE:.png=.txt)) \
		PICTURE_GATES_LABEL="cells of the release 1.6 ECO" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture_eco_cells.tcl > $(FIX_METAL_PICTURE:.png=.log) 2>&1 \
		|| { tail -20 $(FIX_METAL_PICTURE:.png=.log); exit 1; }
	grep '^picture:' $(FIX_METAL_PICTURE:.png=.log)

# the M1 of a metal-only fix against its start: every via to M1 that differs lies inside a cell's M1
METAL_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
.PHONY: metal-m1-check spare-probe
metal-m1-check:
	python3 scripts/m1_mask_check.py $(METAL_M1_START) $(METAL_M1_FINAL) --tech-lef $(METAL_LEF_DIR)/asap7_tech_1x_201209.lef \
		$(addprefix --lef $(METAL_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
		asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

# landing checks of the spare-cell placement: the spares, the floorplan, constraints and taps, and its
# netlist with the spares proved equal to the release 1.1 RTL
.PHONY: check-spares-1-4 check-floorplan-1-4 signoff-early-1-4 equivalence-place-1-4
check-spares-1-4: r14-place
	python3 scripts/check_spares.py --def $(FLOW_1_4_RESULTS)/3_place.def

# the spare check must fail on the placed layout with one channel cluster taken out
SPARE_PROBE_DIR ?= build/spare_check_probe
spare-probe: r14-place
	mkdir -p $(SPARE_PROBE_DIR)
	python3 scripts/check_spares.py --def $(FLOW_1_4_RESULTS)/3_place.def --drop-cluster 66 \
		--write $(SPARE_PROBE_DIR)/3_place_without_c066.def > $(SPARE_PROBE_DIR)/check.txt; \
		status=$$?; tail -4 $(SPARE_PROBE_DIR)/check.txt; test $$status -eq 1
	grep -q 'lie more than 15 um from every cluster' $(SPARE_PROBE_DIR)/check.txt

check-floorplan-1-4: r14-place
	python3 scripts/check_floorplan.py --def $(FLOW_1_4_RESULTS)/3_place.def --chains $(FLOW_1_4_RESULTS)/scan_chains.tsv

signoff-early-1-4: r14-place
	$(SIGNOFF) run signoff/cibch_tx_1_4.toml --early $(FLOW_1_4_RESULTS)/3_place.def --out build/signoff/early_1_4

equivalence-place-1-4: r14-place
	$(MAKE) handshake-equivalence EQ_NETLIST=$(FLOW_1_4_RESULTS)/3_place.v EQ_DIR=$(HANDSHAKE_DIR)/synth/equivalence_place_1_4

# release 1.5: the rectangular derivative of the release 1.4 function, laid out from the patched
# RTL's own synthesis with release 1.2's flow and release 1.4's spare cells on a rectangle
FLOW_RECT_WORK ?= build/flow_rect
FLOW_RECT_CONFIG = flow/config_rect.mk
FLOW_RECT_RESULTS = $(FLOW_RECT_WORK)/results/asap7/cibch_tx/base
FLOW_RECT_REPORTS = $(FLOW_RECT_WORK)/reports/asap7/cibch_tx/base
flow_rect = $(MAKE) --no-print-directory FLOW_WORK=$(FLOW_RECT_WORK) FLOW_CONFIG=$(FLOW_RECT_CONFIG) \
	FLOW_NETLIST=$(METAL_SYNTH)

.PHONY: rect-place rect-cts rect-grt rect-final rect-probe rect-floorplan-report
rect-place: metal-synth
	$(flow_rect) flow-place

rect-cts: metal-synth
	$(flow_rect) flow-cts

rect-grt: metal-synth
	$(flow_rect) flow-grt

rect-final: metal-synth
	$(flow_rect) flow-final

# region densities and a global route probe of the placement
rect-probe: rect-place
	FLOORPLAN_OUTLINE=rect $(flow_rect) flow-probe

# landing checks of the derivative's placement: constraints and taps, the floorplan with its pin
# sides, the spares and their probe, and its netlist proved equal to the patched RTL
.PHONY: signoff-early-rect check-floorplan-rect check-spares-rect check-spares-rect-final spare-probe-rect \
	equivalence-place-rect signoff-function-rect views-rect
signoff-early-rect: rect-place
	$(SIGNOFF) run signoff/cibch_tx_rect.toml --early $(FLOW_RECT_RESULTS)/3_place.def --out build/signoff/early_rect

check-floorplan-rect: rect-place
	python3 scripts/check_floorplan.py --rect --def $(FLOW_RECT_RESULTS)/3_place.def --chains $(FLOW_RECT_RESULTS)/scan_chains.tsv

check-spares-rect: rect-place
	python3 scripts/check_spares.py --def $(FLOW_RECT_RESULTS)/3_place.def --clusters $(RECT_CLUSTERS)

check-spares-rect-final: rect-final
	python3 scripts/check_spares.py --def $(FLOW_RECT_RESULTS)/6_final.def --clusters $(RECT_CLUSTERS)

# the spare check must fail on the placed layout with a channel cluster taken out
RECT_CLUSTERS = 73
RECT_PROBE_CLUSTER = 3
SPARE_PROBE_RECT_DIR ?= build/spare_check_probe_rect
spare-probe-rect: check-spares-rect
	mkdir -p $(SPARE_PROBE_RECT_DIR)
	python3 scripts/check_spares.py --def $(FLOW_RECT_RESULTS)/3_place.def --clusters $(RECT_CLUSTERS) \
		--drop-cluster $(RECT_PROBE_CLUSTER) --write $(SPARE_PROBE_RECT_DIR)/3_place_without_cluster.def \
		> $(SPARE_PROBE_RECT_DIR)/check.txt; status=$$?; tail -4 $(SPARE_PROBE_RECT_DIR)/check.txt; test $$status -eq 1
	grep -q 'lie more than 15 um from every cluster' $(SPARE_PROBE_RECT_DIR)/check.txt

equivalence-place-rect: rect-place
	$(MAKE) metal-equivalence EQ_NETLIST=$(FLOW_RECT_RESULTS)/3_place.v EQ_DIR=$(METAL_DIR)/synth/equivalence_place_rect

signoff-function-rect: metal-src
	$(SIGNOFF) run signoff/cibch_tx_rect.toml --only lock,design,bench --out build/signoff/function_rect

# density and pin density of the derivative's regions after placement and after global route, the
# west column, the band between the banks, the channels and the row band held to the block after
# global route, and the utilization of the routed layout
RECT_HELD_REGIONS = west_column band row_band $(foreach bank,north_01_02 north_03 north_04 north_05 \
	south_12_13 south_14 south_15 south_11,channel_$(bank))

.PHONY: rect-regions-place rect-regions rect-utilization rect-layout-regions
rect-regions-place: rect-probe
	python3 scripts/region_density.py $(FLOW_RECT_REPORTS)/3_place_regions.rpt --report-only

rect-regions: rect-grt
	python3 scripts/region_density.py $(FLOW_RECT_REPORTS)/5_global_route_regions.rpt \
		$(addprefix --region ,$(RECT_HELD_REGIONS))

rect-utilization: rect-final
	python3 scripts/utilization.py $(FLOW_RECT_RESULTS)/6_final.def

# regions of the routed layout without its fill, whose block and channel cells size the outline
RECT_REGION_DIR ?= build/regions/rect
rect-layout-regions: rect-final
	rm -rf $(RECT_REGION_DIR)
	mkdir -p $(RECT_REGION_DIR)
	FLOORPLAN_OUTLINE=rect FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow) \
		REGION_LAYOUT=$(abspath $(FLOW_RECT_RESULTS)/6_final.odb) REGION_REPORT=$(abspath $(RECT_REGION_DIR))/regions.rpt \
		$(OPENROAD_EXE) -threads 4 -exit scripts/layout_regions.tcl > $(RECT_REGION_DIR)/regions.log 2>&1 \
		|| { tail -5 $(RECT_REGION_DIR)/regions.log; exit 1; }
	python3 scripts/region_density.py $(RECT_REGION_DIR)/regions.rpt --report-only

# hand-off views of the derivative
views-rect: rect-final
	$(call write_views,rect,$(FLOW_RECT_RESULTS)/6_final.odb,$(FLOW_RECT_RESULTS)/6_final.gds,$(FLOW_RECT_RESULTS)/6_final.def)

# release 1.6: views of the seven revisions with the handshake fix
FIX_VIEWS = views-fix-1-6 views-fix-eco-1-6 views-fix-1200-1-6 views-fix-eco-1200-1-6 views-fix-1-6-metal \
	views-fix-eco-1-6-metal views-fix-rect-1-6
.PHONY: views-fix $(FIX_VIEWS)
views-fix: $(FIX_VIEWS)

fix_layout = $(FIX_ECO_DIR)/$(1)/$(2)
views-fix-1-6: fix-eco-1-6
	$(call write_views,fix_1_6,$(call fix_layout,1_6,cibch_tx_1_6).odb,$(call fix_layout,1_6,cibch_tx_1_6).gds,$(call fix_layout,1_6,cibch_tx_1_6).def)

views-fix-eco-1-6: fix-eco-eco-1-6
	$(call write_views,fix_eco_1_6,$(call fix_layout,eco_1_6,cibch_tx_eco_1_6).odb,$(call fix_layout,eco_1_6,cibch_tx_eco_1_6).gds,$(call fix_layout,eco_1_6,cibch_tx_eco_1_6).def)

views-fix-1200-1-6: fix-eco-1200-1-6
	$(call write_views,fix_1200_1_6,$(call fix_layout,1200_1_6,cibch_tx_1200_1_6).odb,$(call fix_layout,1200_1_6,cibch_tx_1200_1_6).gds,$(call fix_layout,1200_1_6,cibch_tx_1200_1_6).def,cibch_tx_1200)

views-fix-eco-1200-1-6: fix-eco-eco-1200-1-6
	$(call write_views,fix_eco_1200_1_6,$(call fix_layout,eco_1200_1_6,cibch_tx_eco_1200_1_6).odb,$(call fix_layout,eco_1200_1_6,cibch_tx_eco_1200_1_6).gds,$(call fix_layout,eco_1200_1_6,cibch_tx_eco_1200_1_6).def,cibch_tx_1200)

views-fix-1-6-metal: fix-metal-eco-1-6
	$(call write_views,fix_1_6_metal,$(call fix_layout,1_6_metal,cibch_tx_1_6_metal).odb,$(call fix_layout,1_6_metal,cibch_tx_1_6_metal).gds,$(call fix_layout,1_6_metal,cibch_tx_1_6_metal).def)

views-fix-eco-1-6-metal: fix-metal-eco-eco-1-6
	$(call write_views,fix_eco_1_6_metal,$(call fix_layout,eco_1_6_metal,cibch_tx_eco_1_6_metal).odb,$(call fix_layout,eco_1_6_metal,cibch_tx_eco_1_6_metal).gds,$(call fix_layout,eco_1_6_metal,cibch_tx_eco_1_6_metal).def)

views-fix-rect-1-6: fix-metal-eco-rect-1-6
	$(call write_views,fix_rect_1_6,$(call fix_layout,rect_1_6,cibch_tx_rect_1_6).odb,$(call fix_layout,rect_1_6,cibch_tx_rect_1_6).gds,$(call fix_layout,rect_1_6,cibch_tx_rect_1_6).def)

# whole routed layout of the derivative
.PHONY: picture-rect
PICTURE_RECT_PNG ?= $(PICTURE_DIR)/layout_rect.png
picture-rect: rect-final
	mkdir -p $(PICTURE_DIR) $(dir $(PICTURE_RECT_PNG))
	rm -f $(PICTURE_RECT_PNG)
	PICTURE_RESOLUTION=$(PICTURE_1_2_RESOLUTION) $(call picture_view,$(FLOW_RECT_RESULTS)/6_final.def,$(PICTURE_RECT_PNG))
	grep '^picture:' $(call picture_log,$(PICTURE_RECT_PNG))

# the derivation of the outline, banks, pins, regions and straps
rect-floorplan-report:
	FLOORPLAN_OUTLINE=rect FLOW_HOME=$(FLOW_HOME) python3 flow/floorplan.py

# release 1.3: the 1.2 GHz speed grade of the release 1.1 function, synthesized and laid out at
# 833 ps with its own constraints and flow settings, and its framer growth
GRADE_SDC = constraints/cibch_tx_1200_func.sdc
GRADE_SYNTH_DIR ?= build/synth_1200
GRADE_SYNTH = $(GRADE_SYNTH_DIR)/cibch_tx.v
grade_synth_vars = RTL_DIR=$(HANDSHAKE_SRC)/rtl SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)
FLOW_1200_WORK ?= build/flow_1200
FLOW_1200_CONFIG = flow/config_1200.mk
FLOW_1200_RESULTS = $(FLOW_1200_WORK)/results/asap7/cibch_tx/base
FLOW_1200_REPORTS = $(FLOW_1200_WORK)/reports/asap7/cibch_tx/base
ECO_1200_DIR ?= build/eco_1200
flow_1200 = $(MAKE) --no-print-directory FLOW_WORK=$(FLOW_1200_WORK) FLOW_CONFIG=$(FLOW_1200_CONFIG) \
	FLOW_NETLIST=$(GRADE_SYNTH) FLOW_SDC=$(GRADE_SDC)

.PHONY: grade-synth r13-place r13-cts r13-grt r13-final r13-eco
grade-synth: handshake-src
	$(MAKE) synth $(grade_synth_vars)

r13-place: grade-synth
	$(flow_1200) flow-place

r13-cts: grade-synth
	$(flow_1200) flow-cts

r13-grt: grade-synth
	$(flow_1200) flow-grt

r13-final: grade-synth
	$(flow_1200) flow-final

r13-eco: grade-synth
	$(flow_1200) ECO_DIR=$(ECO_1200_DIR) eco

# trial of the grade with each lane's E1 payload registers placed at the input end of its payload
# reduction (runs B1 and B2), in a folder of its own
FLOW_1200_E1_WORK ?= build/flow_1200_e1

.PHONY: r13-trial-e1
r13-trial-e1: grade-synth
	$(flow_1200) FLOW_WORK=$(FLOW_1200_E1_WORK) FLOW_CONFIG=flow/config_1200_e1.mk flow-final

# landing checks of the grade's placement: constraints and taps, the floorplan, and its netlist
# proved equal to the release 1.1 RTL
.PHONY: signoff-early-1200 check-floorplan-1200 equivalence-place-1200
signoff-early-1200: r13-place
	$(SIGNOFF) run signoff/cibch_tx_1200.toml --early $(FLOW_1200_RESULTS)/3_place.def --out build/signoff/early_1200

check-floorplan-1200: r13-place
	python3 scripts/check_floorplan.py --def $(FLOW_1200_RESULTS)/3_place.def --chains $(FLOW_1200_RESULTS)/scan_chains.tsv

equivalence-place-1200: r13-place
	$(MAKE) equivalence $(grade_synth_vars) EQ_NETLIST=$(FLOW_1200_RESULTS)/3_place.v EQ_DIR=$(GRADE_SYNTH_DIR)/equivalence_place

# views of the grade
.PHONY: views-base-1200 views-eco-1200
views-base-1200: r13-final
	$(call write_views,base_1200,$(FLOW_1200_RESULTS)/6_final.odb,$(FLOW_1200_RESULTS)/6_final.gds,$(FLOW_1200_RESULTS)/6_final.def,cibch_tx_1200)

views-eco-1200: r13-eco
	$(call write_views,eco_1200,$(ECO_1200_DIR)/cibch_tx_eco.odb,$(ECO_1200_DIR)/cibch_tx_eco.gds,$(ECO_1200_DIR)/cibch_tx_eco.def,cibch_tx_1200)

# close view of the handshake change on the base, its added cells from the change list
.PHONY: picture-handshake
HANDSHAKE_PICTURE ?= $(HANDSHAKE_DIR)/base/eco_cells.png
picture-handshake: handshake-eco-base
	rm -f $(HANDSHAKE_PICTURE)
	awk '/^Added cells/ {added = 1; next} /^[^ ]/ {added = 0} added {print $$1}' \
		$(HANDSHAKE_DIR)/base/changes.txt > $(HANDSHAKE_PICTURE:.png=.txt)
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(HANDSHAKE_BASE_LAYOUT).def) PICTURE_PNG=$(abspath $(HANDSHAKE_PICTURE)) \
		PICTURE_CELLS=$(abspath $(HANDSHAKE_PICTURE:.png=.txt)) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture_eco_cells.tcl > $(HANDSHAKE_PICTURE:.png=.log) 2>&1 \
		|| { tail -20 $(HANDSHAKE_PICTURE:.png=.log); exit 1; }
	grep '^picture:' $(HANDSHAKE_PICTURE:.png=.log)

# whole routed layout of release 1.2, and a close view of the payload pin band of any routed layout
# with its hold cells in cyan and the pin registers in magenta
.PHONY: picture-1-2 picture-pin-band
PICTURE_DIR ?= build/pictures
PICTURE_1_2_DEF ?= $(FLOW_1_2_RESULTS)/6_final.def
PICTURE_1_2_PNG ?= $(PICTURE_DIR)/layout_1_2.png
PICTURE_1_2_RESOLUTION ?= 0.15
PIN_BAND_DEF ?= $(FLOW_1_2_RESULTS)/6_final.def
PIN_BAND_PNG ?= $(PICTURE_DIR)/pin_band.png
PIN_BAND_RESOLUTION ?= 0.04
# The pin registers fill the notch corner as well as the band, so the window covers both regions.
PIN_BAND_REGIONS ?= pin_band notch_corner
PIN_BAND_MARGIN ?= 15
picture_log = $(PICTURE_DIR)/$(basename $(notdir $(1))).log
picture_view = FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -gui -exit flow/picture_view.tcl > $(call picture_log,$(2)) 2>&1 \
	|| { tail -20 $(call picture_log,$(2)); exit 1; }

picture-1-2:
	mkdir -p $(PICTURE_DIR) $(dir $(PICTURE_1_2_PNG))
	rm -f $(PICTURE_1_2_PNG)
	PICTURE_RESOLUTION=$(PICTURE_1_2_RESOLUTION) $(call picture_view,$(PICTURE_1_2_DEF),$(PICTURE_1_2_PNG))
	grep '^picture:' $(call picture_log,$(PICTURE_1_2_PNG))

# small picture of the release 1.4 spare-cell base for the README, in 32 colours to stay under 300 KB
.PHONY: picture-readme
PICTURE_README_DEF ?= $(FLOW_1_4_RESULTS)/6_final.def
PICTURE_README_PNG ?= $(PICTURE_DIR)/layout_1_4_small.png
picture-readme:
	mkdir -p $(PICTURE_DIR) $(dir $(PICTURE_README_PNG))
	rm -f $(PICTURE_README_PNG) $(PICTURE_DIR)/layout_1_4_full.png
	PICTURE_RESOLUTION=$(PICTURE_1_2_RESOLUTION) \
		$(call picture_view,$(PICTURE_README_DEF),$(PICTURE_DIR)/layout_1_4_full.png)
	python3 scripts/png_palette.py $(PICTURE_DIR)/layout_1_4_full.png $(PICTURE_README_PNG) --colors 32
	test $$(stat -c %s $(PICTURE_README_PNG)) -le 300000

picture-pin-band:
	mkdir -p $(PICTURE_DIR) $(dir $(PIN_BAND_PNG))
	rm -f $(PIN_BAND_PNG)
	FLOW_HOME=$(FLOW_HOME) python3 flow/floorplan.py --tcl $(PICTURE_DIR)/floorplan.tcl
	PICTURE_RESOLUTION=$(PIN_BAND_RESOLUTION) PICTURE_FLOORPLAN=$(abspath $(PICTURE_DIR))/floorplan.tcl \
		PICTURE_REGIONS="$(PIN_BAND_REGIONS)" PICTURE_MARGIN=$(PIN_BAND_MARGIN) PICTURE_MARK=1 \
		$(call picture_view,$(PIN_BAND_DEF),$(PIN_BAND_PNG))
	grep '^picture:' $(call picture_log,$(PIN_BAND_PNG))

# worst paths through the handshake change's added cells of each revision, setup at SS in both modes
# and hold at FF, on the routed layout with the sign-off run's parasitics
.PHONY: new-logic-paths new-logic-paths-revision
NEW_LOGIC_REVISIONS ?= $(HANDSHAKE_DIR)/base $(HANDSHAKE_DIR)/eco
NEW_LOGIC_OUT ?=
NEW_LOGIC_SIGNOFF ?= build/signoff
NEW_LOGIC_FORMAT ?= odb
NEW_LOGIC_THREADS ?= 4
NEW_LOGIC_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,asap7sc7p5t_28_$(flavour)_1x_220121a.lef) fakeregfile_128x64.lef fakeregfile_64x64.lef)
new_logic_layout = $(wildcard $(NEW_LOGIC_REVISION)/*.$(NEW_LOGIC_FORMAT))
new_logic_name = $(basename $(notdir $(new_logic_layout)))
new_logic_dir = $(if $(NEW_LOGIC_OUT),$(NEW_LOGIC_OUT)/$(notdir $(NEW_LOGIC_REVISION)),$(NEW_LOGIC_REVISION))
new_logic_work = $(new_logic_dir)/new_logic_paths

new-logic-paths:
	$(if $(NEW_LOGIC_REVISIONS),,$(error NEW_LOGIC_REVISIONS names no revision))
	for revision in $(NEW_LOGIC_REVISIONS); do \
		$(MAKE) --no-print-directory new-logic-paths-revision NEW_LOGIC_REVISION=$$revision || exit 1; \
	done

new-logic-paths-revision:
	$(if $(filter 1,$(words $(new_logic_layout))),,$(error want one .$(NEW_LOGIC_FORMAT) layout in '$(NEW_LOGIC_REVISION)', found '$(new_logic_layout)'))
	rm -rf $(new_logic_work) $(new_logic_dir)/new_logic_paths.rpt
	mkdir -p $(new_logic_work)
	awk '/^Added cells/ {added = 1; next} /^[^ ]/ {added = 0} added {print $$1}' \
		$(NEW_LOGIC_REVISION)/changes.txt > $(new_logic_work)/cells.txt
	@for session in "func SS setup" "shift SS setup" "func FF hold"; do \
		set -- $$session; \
		case $$2 in SS) libs="$(call view_libs,SS)";; FF) libs="$(call view_libs,FF)";; esac; \
		echo "$(new_logic_name): $$1 $$2 $$3"; \
		PATHS_LIBS="$$libs" PATHS_LAYOUT=$(new_logic_layout) PATHS_LEFS="$(NEW_LOGIC_LEFS)" \
			PATHS_SPEF=$(NEW_LOGIC_SIGNOFF)/$(new_logic_name)/parasitics/$$2.spef PATHS_SDC=constraints/cibch_tx_$$1.sdc \
			PATHS_CELLS=$(new_logic_work)/cells.txt PATHS_MODE=$$1 PATHS_CORNER=$$2 PATHS_CHECK=$$3 \
			PATHS_REPORT=$(new_logic_work)/$$1_$$2_$$3.rpt \
			$(OPENROAD_EXE) -threads $(NEW_LOGIC_THREADS) -exit scripts/new_logic_paths.tcl \
			> $(new_logic_work)/$$1_$$2_$$3.log 2>&1 || { tail -5 $(new_logic_work)/$$1_$$2_$$3.log; exit 1; }; \
	done
	cat $(addprefix $(new_logic_work)/,func_SS_setup.rpt shift_SS_setup.rpt func_FF_hold.rpt) > $(new_logic_dir)/new_logic_paths.rpt
	$(PYTHON) scripts/new_logic_excerpt.py $(new_logic_dir)/new_logic_paths.rpt

# setup paths from pl_valid at SS in func mode on a routed layout with the sign-off run's parasitics,
# the cells of the worst path to each endpoint, and the hold buffers in pl_valid's fanout, of which
# none may reach an endpoint that matches PL_VALID_ENDPOINTS
# Release 1.2 puts the hold delay from pl_valid on the branches to the row counter and the valid
# chain, so by default only the paths into the sequencer must carry none.
.PHONY: pl-valid-paths
PL_VALID_LAYOUT ?= $(FLOW_1_2_RESULTS)/6_final.odb
PL_VALID_NAME ?= cibch_tx_1_2
PL_VALID_SIGNOFF ?= build/signoff
PL_VALID_DIR ?= build/paths/$(PL_VALID_NAME)
PL_VALID_ENDPOINTS ?= u_sequencer.*
PL_VALID_SDC ?= constraints/cibch_tx_func.sdc

pl-valid-paths:
	rm -rf $(PL_VALID_DIR)
	mkdir -p $(PL_VALID_DIR)
	PATHS_LIBS="$(call view_libs,SS)" PATHS_LAYOUT=$(PL_VALID_LAYOUT) \
		PATHS_SPEF=$(PL_VALID_SIGNOFF)/$(PL_VALID_NAME)/parasitics/SS.spef PATHS_SDC=$(PL_VALID_SDC) \
		PATHS_REPORT=$(PL_VALID_DIR)/pl_valid_paths.rpt \
		$(OPENROAD_EXE) -threads 4 -exit scripts/pl_valid_paths.tcl > $(PL_VALID_DIR)/pl_valid_paths.log 2>&1 \
		|| { tail -5 $(PL_VALID_DIR)/pl_valid_paths.log; exit 1; }
	$(PYTHON) scripts/pl_valid_excerpt.py $(PL_VALID_DIR)/pl_valid_paths.rpt --endpoints '$(PL_VALID_ENDPOINTS)' \
		> $(PL_VALID_DIR)/pl_valid_excerpt.txt; status=$$?; cat $(PL_VALID_DIR)/pl_valid_excerpt.txt; exit $$status

# region densities of a routed layout without its fill, as the global route stage reports them,
# and the west arm held to the block's density
.PHONY: layout-regions
REGION_LAYOUT ?= $(ECO_1_2_DIR)/cibch_tx_eco.odb
REGION_DIR ?= build/regions/eco_1_2

layout-regions:
	rm -rf $(REGION_DIR)
	mkdir -p $(REGION_DIR)
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow) REGION_LAYOUT=$(abspath $(REGION_LAYOUT)) \
		REGION_REPORT=$(abspath $(REGION_DIR))/regions.rpt \
		$(OPENROAD_EXE) -threads 4 -exit scripts/layout_regions.tcl > $(REGION_DIR)/regions.log 2>&1 \
		|| { tail -5 $(REGION_DIR)/regions.log; exit 1; }
	cat $(REGION_DIR)/regions.rpt
	$(PYTHON) scripts/west_arm_density.py $(REGION_DIR)/regions.rpt

# the routed block, its views, the whole sign-off and the project's own checks
.PHONY: final signoff
final: flow-final

signoff:
	scripts/signoff.sh

# failing setup endpoints by path class at the slow corner, with the worst path of each class split
# into cell and wire delay, on a database of any stage: CLASS_PARASITICS is placement, global_routing
# (from the stage's guides, else a new global route) or spef (CLASS_SPEF)
.PHONY: path-classes
CLASS_LAYOUT ?=
CLASS_SDC ?= constraints/cibch_tx_1200_func.sdc
CLASS_PARASITICS ?= placement
CLASS_CLOCK_TREE ?= 0
CLASS_SPEF ?=
CLASS_GUIDES ?=
CLASS_REPORT ?= $(basename $(CLASS_LAYOUT))_classes.rpt
CLASS_SLACK_MAX ?= 0
CLASS_THREADS ?= 4

path-classes:
	$(if $(CLASS_LAYOUT),,$(error CLASS_LAYOUT names no database))
	CLASS_LIBS="$(call view_libs,SS)" CLASS_LAYOUT=$(CLASS_LAYOUT) CLASS_LEFS="$(NEW_LOGIC_LEFS)" \
		CLASS_SDC=$(CLASS_SDC) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_CLOCK_TREE=$(CLASS_CLOCK_TREE) \
		CLASS_SPEF=$(CLASS_SPEF) CLASS_GUIDES=$(CLASS_GUIDES) CLASS_REPORT=$(CLASS_REPORT) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) \
		CLASS_TIMER_SETTINGS="$(HOLD_TIMER_SETTINGS)" \
		CLASS_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD_EXE) -threads $(CLASS_THREADS) -exit scripts/path_classes.tcl > $(CLASS_REPORT:.rpt=.log) 2>&1 \
		|| { tail -5 $(CLASS_REPORT:.rpt=.log); exit 1; }
	cat $(CLASS_REPORT)

# tracks, grid blockage and routed use at a vertical cut of a routed DEF (default: the notch's east edge)
EAST_CUT_DEF ?=
EAST_CUT_X ?=
EAST_CUT_OUT ?= build/east_cut/$(subst /,_,$(patsubst build/%,%,$(basename $(EAST_CUT_DEF))))_east_cut.txt

.PHONY: east-cut
east-cut:
	$(if $(EAST_CUT_DEF),,$(error give the routed DEF with EAST_CUT_DEF=<file>))
	mkdir -p $(dir $(EAST_CUT_OUT))
	$(PYTHON) scripts/east_cut.py $(EAST_CUT_DEF) $(if $(EAST_CUT_X),--x $(EAST_CUT_X)) > $(EAST_CUT_OUT); \
		status=$$?; cat $(EAST_CUT_OUT); exit $$status

# sixteen seeds of the fabric reset run at the grade's clk and at a period off the 2 ps grid
GRADE_SEEDS_DIR ?= build/handshake/bench/grade_seeds
GRADE_SEEDS_PERIODS ?= 0.833 1.001

.PHONY: grade-seeds
grade-seeds: handshake-src
	mkdir -p $(GRADE_SEEDS_DIR)
	for seed in $$(seq 1 16); do echo "+test=fabric_reset +seed=$$seed"; done > $(GRADE_SEEDS_DIR)/runs.txt
	status=0; for period in $(GRADE_SEEDS_PERIODS); do \
		$(PYTHON) scripts/handshake_bench.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
			--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
			--runs $(GRADE_SEEDS_DIR)/runs.txt --work $(GRADE_SEEDS_DIR)/$$period $(HANDSHAKE_BENCH_ARGS) \
			--period-ns $$period || status=1; \
	done; exit $$status

# The testbench's clock generator of release 1.3, restored on a copy by a patch, must fail the
# check that every clk edge lies where the edge count puts it.
CLOCK_PROBE_DIR ?= build/handshake/bench/old_clock
CLOCK_PROBE_TEXT ?= after its counted time

.PHONY: bench-clock-probe
bench-clock-probe: handshake-src
	rm -rf $(CLOCK_PROBE_DIR)
	mkdir -p $(CLOCK_PROBE_DIR)
	cp -r $(HANDSHAKE_SRC)/tb $(CLOCK_PROBE_DIR)/tb
	patch -d $(CLOCK_PROBE_DIR) -p1 --no-backup-if-mismatch --forward --fuzz=0 -i $(abspath tests/old_clock_generator.patch)
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
		--bench $(addprefix $(CLOCK_PROBE_DIR)/,$(HANDSHAKE_BENCH_FILES)) --run '+test=fabric_reset +seed=5' \
		--work $(CLOCK_PROBE_DIR)/runs $(HANDSHAKE_BENCH_ARGS) --period-ns 0.833 \
		--expect-fail --expect-text '$(CLOCK_PROBE_TEXT)'

# The sign-off's function checks of the three testbenches with the two handshake cases that fail on
# the RTL itself left out, so that coverage and mutants can be judged; not a release step.
PASSING_DIR ?= build/passing_cases
PASSING_CONFIGS = signoff/cibch_tx_handshake.toml:passing_cases_1_1 signoff/cibch_tx_1200.toml:passing_cases_1200 \
	signoff/cibch_tx_1_4_metal.toml:passing_cases_1_4

.PHONY: signoff-passing-cases
signoff-passing-cases: handshake-src metal-src
	rm -rf $(PASSING_DIR)
	$(PYTHON) scripts/passing_cases.py --cases $(HANDSHAKE_CASES) --leave-out $(HANDSHAKE_FAILING_CASES) \
		--out $(PASSING_DIR) $(PASSING_CONFIGS)
	status=0; for config in $(PASSING_CONFIGS); do \
		name=$${config#*:}; \
		$(SIGNOFF) run $(PASSING_DIR)/$$name.toml --only design,bench,coverage,mutants --out $(PASSING_DIR)/$$name \
			> $(PASSING_DIR)/$$name.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 2 $(PASSING_DIR)/*.log; exit $$status
