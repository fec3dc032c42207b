# project verification checks run in the simulator
VERIF_DIR ?= build/verif
VERIF_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERIF_MODELS := --model sim/fakeregfile_128x64.sv --model sim/fakeregfile_64x64.sv
VERIF_THREADS ?= 4

.PHONY: verif verif-four-state verif-latency verif-scan
verif: verif-four-state verif-latency verif-scan

# the RTL, or a netlist given as FOUR_STATE_NETLIST; another bench as FOUR_STATE_BENCH, run once
# for each clock pair of FOUR_STATE_CLOCKS (clk and hclk periods in ns, a pair a line) and for each
# line of plusargs of FOUR_STATE_RUNS
FOUR_STATE_NETLIST ?=
FOUR_STATE_BENCH ?= tests/cibch_xcheck_tb.sv
FOUR_STATE_CLOCKS ?=
FOUR_STATE_RUNS ?=

verif-four-state:
	python3 scripts/four_state_check.py --work $(VERIF_DIR)/four_state $(VERIF_MODELS) --rtl-list $(RTL_LIST) \
		--cells $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST)) \
		--bench $(FOUR_STATE_BENCH) $(if $(FOUR_STATE_CLOCKS),--clock-pairs $(FOUR_STATE_CLOCKS)) \
		$(if $(FOUR_STATE_RUNS),--runs $(FOUR_STATE_RUNS)) \
		--sim '$(SIM) sim --threads $(VERIF_THREADS) --seed 1 --top {top} -f {files}'

# the workload run of the testbench, which prints the latency figures
VERIF_BENCH_FILES = $(VERIF_DIR)/latency/bench_files.f
VERIF_TB_DIR ?= tb
VERIF_PERIOD_NS ?= 1

verif-latency:
	mkdir -p $(VERIF_DIR)/latency
	{ sed 's|^|$(CURDIR)/|' $(RTL_LIST); echo $(CURDIR)/sim/fakeregfile_128x64.sv; \
	  echo $(CURDIR)/sim/fakeregfile_64x64.sv; echo $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo $(CURDIR)/$(VERIF_TB_DIR)/cibch_tb_pkg.sv; \
	  $(if $(wildcard $(VERIF_TB_DIR)/cibch_late_pkg.sv),echo $(CURDIR)/$(VERIF_TB_DIR)/cibch_late_pkg.sv;) \
	  echo $(CURDIR)/$(VERIF_TB_DIR)/cibch_tx_tb.sv; } > $(VERIF_BENCH_FILES)
	python3 scripts/latency_check.py --stages $(PARITY_STAGES) \
		--run '$(SIM) sim --threads $(VERIF_THREADS) --seed 1 -f $(VERIF_BENCH_FILES) --top cibch_tx_tb \
		+test=workload +seed=1 +period_ns=$(VERIF_PERIOD_NS)'

# scan shift through the stitched chains of the placed netlist, or of SCAN_NETLIST
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv

verif-scan:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(VERIF_CELLS) \
		$(VERIF_MODELS) --work $(VERIF_DIR)/scan \
		--sim '$(SIM) sim -nospecify --threads $(VERIF_THREADS) --top {top} -f {files}'
