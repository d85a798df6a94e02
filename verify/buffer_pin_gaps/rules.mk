# M4.S.2 markers of the top's sign-off DRC, held to the line buffers' own pin-to-rail gaps
# A bad input runs with GAPS_VIOLATIONS naming a file of tests/cases/buffer_pin_gaps.
GAPS_VIOLATIONS ?= $(BUILD_DIR)/signoff/$(TOP)/drc/violations.txt

.PHONY: check-buffer_pin_gaps
check-buffer_pin_gaps:
	$(PYTHON) $(PROJECT_ROOT)/verify/buffer_pin_gaps/check.py --violations $(GAPS_VIOLATIONS) \
	    --def $(TOP_DIR)/final/$(TOP).def --lef $(RAM_LEF)
