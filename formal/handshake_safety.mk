# unbounded property check of the core-bound handshake alone
HANDSHAKE_SAFETY_DIR ?= build/proofs/handshake_safety

.PHONY: handshake-safety handshake-safety-released

# the released RTL of releases 1.1 and 1.4 must fail with a take after an ERROR end
handshake-safety-released: handshake-src metal-src
	status=0; \
	$(PYTHON) formal/handshake_safety/run_check.py --rtl $(HANDSHAKE_SRC)/rtl --expect take-after-error \
		--work $(HANDSHAKE_SAFETY_DIR)/release_1_1 || status=1; \
	$(PYTHON) formal/handshake_safety/run_check.py --rtl $(METAL_SRC)/rtl --expect take-after-error \
		--work $(HANDSHAKE_SAFETY_DIR)/release_1_4 || status=1; \
	exit $$status

# any other RTL folder, which must be proved; HANDSHAKE_SAFETY_ARGS may add a trial restriction
HANDSHAKE_SAFETY_RTL ?=
HANDSHAKE_SAFETY_ARGS ?=

handshake-safety:
	$(PYTHON) formal/handshake_safety/run_check.py --rtl $(HANDSHAKE_SAFETY_RTL) --expect pass \
		--work $(HANDSHAKE_SAFETY_DIR)/check $(HANDSHAKE_SAFETY_ARGS)

# the fixed RTL of releases 1.1 and 1.4, which must be proved
.PHONY: handshake-safety-fix
handshake-safety-fix: fix-src fix-metal-src
	status=0; \
	$(PYTHON) formal/handshake_safety/run_check.py --rtl $(FIX_SRC)/rtl --expect pass \
		--work $(HANDSHAKE_SAFETY_DIR)/fix_1_1 || status=1; \
	$(PYTHON) formal/handshake_safety/run_check.py --rtl $(FIX_METAL_SRC)/rtl --expect pass \
		--work $(HANDSHAKE_SAFETY_DIR)/fix_1_4 || status=1; \
	exit $$status

# the property check on every mutant of the fixed handshake, on both RTL versions
.PHONY: handshake-safety-mutants
handshake-safety-mutants: fix-src fix-metal-src
	$(PYTHON) formal/handshake_safety/mutants.py --rtl $(FIX_SRC)/rtl --work $(HANDSHAKE_SAFETY_DIR)/mutants_1_1
	$(PYTHON) formal/handshake_safety/mutants.py --rtl $(FIX_METAL_SRC)/rtl --work $(HANDSHAKE_SAFETY_DIR)/mutants_1_4
