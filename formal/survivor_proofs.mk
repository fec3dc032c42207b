# sequential equivalence of the surviving mutants against their RTL, for every RTL version
SURVIVOR_PROOF_DIR ?= build/proofs/survivors
SURVIVOR_PROOF_JOBS ?= 4
SURVIVOR_PROOF_SECONDS ?= 1500

.PHONY: survivor-proofs survivor-proof
survivor-proofs: handshake-src metal-src
	$(PYTHON) formal/survivors.py --out $(SURVIVOR_PROOF_DIR) --jobs $(SURVIVOR_PROOF_JOBS) \
		--seconds $(SURVIVOR_PROOF_SECONDS)

# one proof: SURVIVOR=payload_gate, line_read_enable_1, row_period_start_1 or payload_gate_read and
# RTL=1_0, 1_1 or 1_4
survivor-proof: handshake-src metal-src
	@test -n "$(SURVIVOR)" -a -n "$(RTL)" || { echo "give SURVIVOR and RTL"; exit 1; }
	$(PYTHON) formal/survivors.py --out $(SURVIVOR_PROOF_DIR) --jobs 1 --seconds $(SURVIVOR_PROOF_SECONDS) \
		--survivor $(SURVIVOR) --rtl $(RTL)
