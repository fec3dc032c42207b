# the runs of the release 1.1 run list that the sign-off bench leaves out, on the patched copy,
# by the same runner and simulator settings as handshake-bench
HANDSHAKE_REMAINING_DIR = $(HANDSHAKE_BENCH_DIR)/remaining
HANDSHAKE_DESIGN ?= design_handshake.json

.PHONY: handshake-bench-remaining
handshake-bench-remaining: handshake-src
	mkdir -p $(HANDSHAKE_REMAINING_DIR)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(HANDSHAKE_DESIGN) > $(HANDSHAKE_REMAINING_DIR)/signoff_runs.txt
	grep -vxF -f $(HANDSHAKE_REMAINING_DIR)/signoff_runs.txt $(HANDSHAKE_SRC)/tb/runs.txt \
		> $(HANDSHAKE_REMAINING_DIR)/runs.txt || true
	cat $(HANDSHAKE_REMAINING_DIR)/runs.txt
	$(PYTHON) scripts/handshake_bench.py --rtl-list $(HANDSHAKE_SRC)/rtl/files.f \
		--bench $(addprefix $(HANDSHAKE_SRC)/,$(HANDSHAKE_BENCH_FILES)) \
		--runs $(HANDSHAKE_REMAINING_DIR)/runs.txt --work $(HANDSHAKE_REMAINING_DIR) $(HANDSHAKE_BENCH_ARGS)
