# testbench of the handshake change, run by the simulator with the late synchronizer model
HANDSHAKE_BENCH_DIR ?= build/handshake/bench
HANDSHAKE_BENCH_FILES = tb/cibch_tb_pkg.sv tb/cibch_late_pkg.sv tb/cibch_sync_late.sv tb/cibch_tx_tb.sv
HANDSHAKE_CASES = tests/cases/handshake_cases.txt
HANDSHAKE_SWEEPS = --run '+test=handshake_sweep +reset=both +cases=$(HANDSHAKE_CASES) +seed=14' \
	--run '+test=handshake_random +seed=15'
HANDSHAKE_MUTANT_RUNS = $(HANDSHAKE_SWEEPS) --run '+test=first_access +seed=6' --run '+test=core_access_reset +seed=8'
HANDSHAKE_BENCH_ARGS = --models sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
	--cells $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --period-ns 1 --jobs 2 \
	--sim '$(SIM) sim --threads 2 --seed 1 +define+CIBCH_LATE_SYNC --top cibch_tx_tb -f {files}'

.PHONY: handshake-bench handshake-sweep-10 handshake-mutants

# every run of release 1.0 and both sweeps on the patched copy
handshake-bench: handshake-src
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
		--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--runs $(HANDSHAKE_SRC)/tb/runs.txt $(HANDSHAKE_SWEEPS) --work $(HANDSHAKE_BENCH_DIR)/patched $(HANDSHAKE_BENCH_ARGS)

# both sweeps on the release 1.0 RTL with only the synchronizer wrapper patched, where they must fail
handshake-sweep-10: handshake-src
	$(PYTHON) scripts/handshake_bench.py --rtl-list rtl/files.f --override $(HANDSHAKE_SRC)/rtl/cibch_sync.sv \
		--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) --expect-fail \
		--run '+test=handshake_sweep +reset=fabric +seed=14' --run '+test=handshake_sweep +reset=core +seed=15' \
		--work $(HANDSHAKE_BENCH_DIR)/release_1_0 $(HANDSHAKE_BENCH_ARGS)

# mutants of the handshake change, each of which a run must catch, on the release 1.1 and the release 1.4 RTL
HANDSHAKE_MUTANT_ARGS = --models sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
	--cells $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --jobs 2 $(HANDSHAKE_MUTANT_RUNS) \
	--sim '$(SIM) sim --threads 2 --seed 1 +define+CIBCH_LATE_SYNC --top cibch_tx_tb -f {files}'

.PHONY: handshake-mutants-1-4
handshake-mutants: handshake-src
	$(PYTHON) scripts/handshake_mutants.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
		--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) --work $(HANDSHAKE_BENCH_DIR)/mutants \
		$(HANDSHAKE_MUTANT_ARGS)

handshake-mutants-1-4: metal-src
	$(PYTHON) scripts/handshake_mutants.py --rtl-list $(METAL_SRC)/rtl/files.f \
		--bench $(addprefix $(METAL_SRC)/,$(HANDSHAKE_BENCH_FILES)) --work $(METAL_BENCH_DIR)/handshake_mutants \
		$(HANDSHAKE_MUTANT_ARGS)

# the cases that fail on the RTL itself, each alone, with a waveform of the ports and the handshake's flops
HANDSHAKE_TRACE_DIR ?= build/handshake/traces
HANDSHAKE_FAILING_CASES = core_reset_near_fabric_reset_slow_clk reset_storm_slow_clk
HANDSHAKE_TRACE_KEEP = --keep '^cibch_tx_tb\.dut\.(clk|rst_n|hclk|hresetn|hsel|haddr|htrans|hwrite|hwdata|hready)$$' \
	--keep '^cibch_tx_tb\.dut\.(hreadyout|hresp|hrdata|pl_valid|row_valid|row_period_start)$$' \
	--keep '^cibch_tx_tb\.dut\.u_reset_sync\.stage[123]$$' \
	--keep '^cibch_tx_tb\.dut\.u_ahb\.(fabric_flag|core_flag_return|request|state)$$' \
	--keep '^cibch_tx_tb\.dut\.u_(ahb|control)\.u_[a-z_]+_sync\.synced$$' \
	--keep '^cibch_tx_tb\.dut\.u_control\.(core_reset|core_flag|core_reset_recorded|fabric_flag_return|acknowledge)$$' \
	--keep '^cibch_tx_tb\.dut\.u_control\.(take|insert_pending|insert_position)$$'

.PHONY: handshake-rtl-traces
handshake-rtl-traces: handshake-src metal-src
	status=0; for version in release_1_1:$(HANDSHAKE_SRC) release_1_4:$(METAL_SRC); do \
		src=$${version#*:}; \
		for name in $(HANDSHAKE_FAILING_CASES); do \
			dir=$(HANDSHAKE_TRACE_DIR)/$${version%%:*}/$$name; rm -rf $$dir; mkdir -p $$dir; \
			$(PYTHON) scripts/handshake_bench.py --rtl-list $$src/rtl/files.f \
				--bench $(addprefix $$src/,$(HANDSHAKE_BENCH_FILES)) --work $$dir --expect-fail --expect-text "which ended with ERROR" \
				--run "+test=handshake_sweep +reset=none +cases=$(HANDSHAKE_CASES) +case=$$name +seed=14" \
				--models sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
				--cells $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --jobs 1 \
				--sim "$(SIM) sim --threads 2 --seed 1 +define+CIBCH_LATE_SYNC --top cibch_tx_tb -vcd $$dir/wave.vcd -f {files}" \
				|| status=1; \
			$(PYTHON) scripts/vcd_select.py $$dir/wave.vcd $(HANDSHAKE_TRACE_KEEP) --output $$dir/$$name.vcd.gz \
				|| status=1; \
		done; \
	done; exit $$status
