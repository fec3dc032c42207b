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

# four-state start-up of the two handshake modules alone, as generic gates from every flop unknown
# (formal/handshake_four_state/run.py): the RTL of releases 1.1 and 1.4 and the release 1.6 RTL of
# both functions define both flag loops in every case, and the release 1.6 fix without its joint
# reset fails
HANDSHAKE_FOUR_STATE_DIR ?= build/proofs/four_state_part

.PHONY: handshake-four-state-part handshake-four-state-part-rtl
handshake-four-state-part: handshake-src metal-src fix-src fix-metal-src fix-bare-src
	mkdir -p $(HANDSHAKE_FOUR_STATE_DIR)
	status=0; \
	for entry in release_1_1:$(HANDSHAKE_SRC):pass release_1_4:$(METAL_SRC):pass fix_1_1:$(FIX_SRC):pass \
			fix_1_4:$(FIX_METAL_SRC):pass fix_bare:$(FIX_BARE_SRC):fail; do \
		name=$${entry%%:*}; rest=$${entry#*:}; src=$${rest%%:*}; expect=$${rest#*:}; \
		$(PYTHON) formal/handshake_four_state/run.py --rtl $$src/rtl --expect $$expect \
			--work $(HANDSHAKE_FOUR_STATE_DIR)/$$name > $(HANDSHAKE_FOUR_STATE_DIR)/$$name.log 2>&1 || status=1; \
		tail -1 $(HANDSHAKE_FOUR_STATE_DIR)/$$name.log; \
	done; \
	exit $$status

# any other RTL folder, which must pass every case
HANDSHAKE_FOUR_STATE_RTL ?=

handshake-four-state-part-rtl:
	$(PYTHON) formal/handshake_four_state/run.py --rtl $(HANDSHAKE_FOUR_STATE_RTL) --expect pass \
		--work $(HANDSHAKE_FOUR_STATE_DIR)/check
