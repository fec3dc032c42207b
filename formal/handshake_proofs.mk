# sequential equivalence of the handshake mutants that the testbench leaves alive
HANDSHAKE_PROOFS_DIR ?= build/proofs/handshake
HANDSHAKE_PROOF_JOBS ?= 4
HANDSHAKE_PROOF_TIMEOUT ?= 300

.PHONY: handshake-proofs handshake-proofs-1-4

# each proof is redone only when the content of its sources or of the scripts changes
handshake-proofs: handshake-src
	$(PYTHON) formal/handshake/run_proofs.py --rtl $(HANDSHAKE_SRC)/rtl --work $(HANDSHAKE_PROOFS_DIR)/release_1_1 \
		--jobs $(HANDSHAKE_PROOF_JOBS) --timeout $(HANDSHAKE_PROOF_TIMEOUT)

# the same mutants on the release 1.4 RTL, whose core control waits for the period start
handshake-proofs-1-4: metal-src
	$(PYTHON) formal/handshake/run_proofs.py --rtl $(METAL_SRC)/rtl --work $(HANDSHAKE_PROOFS_DIR)/release_1_4 \
		--jobs $(HANDSHAKE_PROOF_JOBS) --timeout $(HANDSHAKE_PROOF_TIMEOUT)
