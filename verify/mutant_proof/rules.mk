# Proofs that the two surviving mutants are equivalent to the RTL, and the bad input of each proof.
# Not part of the sign-off. MUTANT_PROOF_JOBS bounds the solver runs at once.

MUTANT_PROOF_DIR := $(BUILD_DIR)/mutant_proof
MUTANT_PROOF_SOURCES := $(PROJECT_ROOT)/verify/mutant_proof
MUTANT_PROOF_CASES := $(PROJECT_ROOT)/tests/cases/mutant_proof
MUTANT_PROOF_JOBS ?= 3
MUTANT_PROOF = $(PYTHON) $(MUTANT_PROOF_SOURCES)/prove.py --root $(PROJECT_ROOT) --jobs $(MUTANT_PROOF_JOBS)

.PHONY: mutant-proofs

# Every run goes ahead even when an earlier one fails, and the target fails if any did.
mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@status=0; \
	$(MUTANT_PROOF) tile --name tile_hold_term --patch $(MUTANT_PROOF_SOURCES)/tile_hold_term.patch \
	    --expect proved --timeout 1200 --work $(MUTANT_PROOF_DIR)/tile_hold_term || status=1; \
	$(MUTANT_PROOF) tile --name tile_stage_enable --patch $(MUTANT_PROOF_SOURCES)/tile_stage_enable.patch \
	    --expect proved --timeout 1200 --work $(MUTANT_PROOF_DIR)/tile_stage_enable || status=1; \
	$(MUTANT_PROOF) tile --name tile_valid_inverted --patch $(MUTANT_PROOF_CASES)/tile_valid_inverted.patch \
	    --expect counterexample --timeout 1200 --work $(MUTANT_PROOF_DIR)/tile_valid_inverted || status=1; \
	$(MUTANT_PROOF) lemma --name feeder_lemma --expect proved --timeout 600 \
	    --work $(MUTANT_PROOF_DIR)/feeder_lemma || status=1; \
	$(MUTANT_PROOF) step --name top_checked_clear --patch $(MUTANT_PROOF_SOURCES)/top_checked_clear.patch \
	    --expect proved --timeout 1800 --work $(MUTANT_PROOF_DIR)/top_checked_clear || status=1; \
	$(MUTANT_PROOF) step --name top_frame_end_unseen --patch $(MUTANT_PROOF_CASES)/top_frame_end_unseen.patch \
	    --expect counterexample --timeout 1800 --work $(MUTANT_PROOF_DIR)/top_frame_end_unseen || status=1; \
	if [ $$status = 0 ]; then echo "mutant-proofs: pass"; else echo "mutant-proofs: FAIL"; fi; exit $$status
