# testbench of the handshake change, run by the simulator with the late synchronizer model
HANDSHAKE_BENCH_DIR ?= build/handshake/bench
HANDSHAKE_BENCH_FILES = tb/cibch_tb_pkg.sv tb/cibch_sync_late.sv tb/cibch_tx_tb.sv
HANDSHAKE_SWEEPS = --run '+test=handshake_sweep +reset=fabric +seed=14' --run '+test=handshake_sweep +reset=core +seed=15'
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
		--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) $(HANDSHAKE_SWEEPS) --expect-fail \
		--work $(HANDSHAKE_BENCH_DIR)/release_1_0 $(HANDSHAKE_BENCH_ARGS)

# mutants of the handshake change, each of which a run must catch
handshake-mutants: handshake-src
	$(PYTHON) scripts/handshake_mutants.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
		--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--models sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
		--cells $(VERIF_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --work $(HANDSHAKE_BENCH_DIR)/mutants --jobs 2 \
		--run '+test=handshake_sweep +reset=fabric +seed=14' --run '+test=handshake_sweep +reset=core +seed=15' \
		--run '+test=first_access +seed=6' --run '+test=core_access_reset +seed=8' \
		--sim '$(SIM) sim --threads 2 --seed 1 +define+CIBCH_LATE_SYNC --top cibch_tx_tb -f {files}'
