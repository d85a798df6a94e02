# Clock arrival by leaf and gate, and hold buffers by chain, from one level's final netlist and parasitics
# CLOCK_TREE_BUILD points at the build whose layouts and sign-off folders are read (for example a release's).

CLOCK_TREE_BUILD ?= $(BUILD_DIR)
CLOCK_TREE_LEVEL ?= $(TOP)
CLOCK_TREE_CORNER ?= SS
# signoff: sign-off's exported netlist and its extraction of the corner; flow: the flow's final netlist and SPEF
CLOCK_TREE_EXTRACTION ?= signoff
CLOCK_TREE_STA ?= sta
# The specification's bound on the lead of the stream input registers, in ps
CLOCK_TREE_LEAD_BOUND ?= 40

clock_tree_results = $(CLOCK_TREE_BUILD)/$(CLOCK_TREE_LEVEL)/orfs/results/asap7/$(CLOCK_TREE_LEVEL)/base
clock_tree_signoff = $(CLOCK_TREE_BUILD)/signoff/$(CLOCK_TREE_LEVEL)
CLOCK_TREE_NETLIST ?= $(if $(filter flow,$(CLOCK_TREE_EXTRACTION)),$(clock_tree_results)/6_final.v,$(clock_tree_signoff)/layout/final.v)
CLOCK_TREE_SPEF ?= $(if $(filter flow,$(CLOCK_TREE_EXTRACTION)),$(clock_tree_results)/6_final.spef,$(clock_tree_signoff)/parasitics/$(CLOCK_TREE_CORNER).spef)
CLOCK_TREE_SDC ?= $(PROJECT_ROOT)/constraints/$(CLOCK_TREE_LEVEL).sdc
CLOCK_TREE_CELL_LIBS = $(if $(filter FF,$(CLOCK_TREE_CORNER)),$(FAST_LIBS),$(if $(filter TT,$(CLOCK_TREE_CORNER)),$(TYPICAL_LIBS),$(SLOW_LIBS)))
CLOCK_TREE_LIBS ?= $(CLOCK_TREE_CELL_LIBS) $(if $(filter $(TOP),$(CLOCK_TREE_LEVEL)),$(RAM_LIB) \
    $(CLOCK_TREE_BUILD)/$(TILE)/views/$(TILE)_func_$(CLOCK_TREE_CORNER).lib)
CLOCK_TREE_MACRO ?= $(if $(filter $(TOP),$(CLOCK_TREE_LEVEL)),$(TILE))

# CLOCK_TREE_CASE names a bad input of tests/cases/clock_tree, whose lines set the variables above.
# CLOCK_TREE_SPEF_SED edits a run-time copy of the SPEF with that sed script.
CLOCK_TREE_CASE ?=
CLOCK_TREE_SPEF_SED ?=
ifneq ($(CLOCK_TREE_CASE),)
include $(CLOCK_TREE_CASE)
endif
CLOCK_TREE_NAME := $(if $(CLOCK_TREE_CASE),case_$(basename $(notdir $(CLOCK_TREE_CASE))),$(CLOCK_TREE_LEVEL)_$(CLOCK_TREE_EXTRACTION)_$(CLOCK_TREE_CORNER))
CLOCK_TREE_DIR := $(BUILD_DIR)/checks/clock_tree/$(CLOCK_TREE_NAME)
CLOCK_TREE_CASES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/clock_tree/*.case))

.PHONY: clock-tree-report clock-tree-cases

clock-tree-report:
	@rm -rf $(CLOCK_TREE_DIR) && mkdir -p $(CLOCK_TREE_DIR)
	@spef=$(CLOCK_TREE_SPEF); \
	if [ -n "$(CLOCK_TREE_SPEF_SED)" ]; then \
	    sed '$(CLOCK_TREE_SPEF_SED)' $$spef > $(CLOCK_TREE_DIR)/edited.spef || exit 1; spef=$(CLOCK_TREE_DIR)/edited.spef; \
	fi; \
	CLOCK_TREE_LIBS='$(CLOCK_TREE_LIBS)' CLOCK_TREE_NETLIST=$(CLOCK_TREE_NETLIST) CLOCK_TREE_SPEF=$$spef \
	    CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) CLOCK_TREE_DESIGN=$(CLOCK_TREE_LEVEL) CLOCK_TREE_LEAD_BOUND=$(CLOCK_TREE_LEAD_BOUND) CLOCK_TREE_MACRO=$(CLOCK_TREE_MACRO) \
	    CLOCK_TREE_REPORT=$(CLOCK_TREE_DIR)/clock_tree.rpt \
	    $(CLOCK_TREE_STA) -no_init -no_splash -threads $(THREADS) -exit $(PROJECT_ROOT)/verify/clock_tree/clock_tree.tcl \
	    > $(CLOCK_TREE_DIR)/clock_tree.log 2>&1; \
	status=$$?; grep '^clock tree:' $(CLOCK_TREE_DIR)/clock_tree.log; \
	grep -q '^clock_tree: pass$$' $(CLOCK_TREE_DIR)/clock_tree.log && [ $$status = 0 ] && { echo "clock_tree: pass"; exit 0; }; \
	grep '^clock_tree: FAIL' $(CLOCK_TREE_DIR)/clock_tree.log || echo "clock_tree: FAIL (the timer stopped with status $$status)"; \
	exit 1

# Every bad input must fail, with the reason that its case names.
clock-tree-cases:
	@test -n "$(CLOCK_TREE_CASES)" || { echo "clock_tree cases: FAIL (no cases)"; exit 1; }
	@status=0; for case in $(CLOCK_TREE_CASES); do \
	    reason=$$(sed -n 's/^# reason: //p' $$case); \
	    output=$$($(MAKE) --no-print-directory clock-tree-report CLOCK_TREE_CASE=$$case 2>&1 | grep "^clock_tree: " | tail -1); \
	    case "$$output" in \
	        "clock_tree: FAIL ("*"$$reason"*) echo "$$(basename $$case): fails as expected: $$output";; \
	        *) echo "$$(basename $$case): FAIL (expected a failure with '$$reason', got: $$output)"; status=1;; \
	    esac; \
	done; \
	[ $$status = 0 ] && echo "clock_tree cases: pass" || echo "clock_tree cases: FAIL"; exit $$status
