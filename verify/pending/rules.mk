# Bad inputs of the waivers that signoff/pending gives the own checks

PENDING_CHECK_DIR := $(BUILD_DIR)/checks/pending
PENDING_CASES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/pending/*.case))

.PHONY: check-pending-cases

# Every case must come out waived or not waived, as it says.
check-pending-cases:
	@test -n "$(PENDING_CASES)" || { echo "pending cases: FAIL (no case in tests/cases/pending)"; exit 1; }
	@mkdir -p $(PENDING_CHECK_DIR)
	@$(PYTHON) $(PROJECT_ROOT)/verify/pending/waiver.py --cases $(PENDING_CASES) --root $(PROJECT_ROOT) \
	    --work $(PENDING_CHECK_DIR) > $(PENDING_CHECK_DIR)/cases.txt; status=$$?; cat $(PENDING_CHECK_DIR)/cases.txt; exit $$status
