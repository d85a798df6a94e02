# Targets that sign-off does not measure, on the final layouts of both levels
# The root Makefile includes this after the tool and level fragments, whose kit and view variables it uses.

TARGETS_CHECK_DIR := $(BUILD_DIR)/checks/targets
TARGETS_SCRIPTS := $(PROJECT_ROOT)/verify/targets
TARGETS_TILE_DEF ?= $(BUILD_DIR)/nlm_tile/final/nlm_tile.def
TARGETS_TOP_DEF ?= $(BUILD_DIR)/nlm_top/final/nlm_top.def
TARGETS_LEFS = $(CELL_LEFS) $(RAM_LEF) $(TILE_LEF)
# The leakage and hold-buffer targets read the figures that the power report writes beside its breakdowns
# (verify/power/rules.mk, included before this one), so make brings that report up to date first.
TARGETS_TILE_FIGURES ?= $(POWER_DIR)/$(TILE)_figures.tsv
TARGETS_TOP_FIGURES ?= $(POWER_DIR)/$(TOP)_figures.tsv
TARGETS_INPUTS = --tile-def $(TARGETS_TILE_DEF) --top-def $(TARGETS_TOP_DEF) \
    $(addprefix --lef ,$(TARGETS_LEFS)) --pin-order $(PROJECT_ROOT)/flow/nlm_tile/pin_order.txt \
    --tile-figures $(TARGETS_TILE_FIGURES) --top-figures $(TARGETS_TOP_FIGURES)
TARGETS_CASES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/targets/*.case))

# TARGETS_CASE names an edit file of tests/cases/targets; the check then runs on that variant of its level.
TARGETS_CASE ?=

.PHONY: check-targets check-targets-cases

# The layouts are read as they stand; nothing here starts the flow that builds them.
check-targets: $(TARGETS_TILE_FIGURES) $(TARGETS_TOP_FIGURES)
	@mkdir -p $(TARGETS_CHECK_DIR)
ifeq ($(TARGETS_CASE),)
	$(PYTHON) $(TARGETS_SCRIPTS)/targets.py $(TARGETS_INPUTS) --report $(TARGETS_CHECK_DIR)/targets.txt
else
	$(PYTHON) $(TARGETS_SCRIPTS)/cases.py $(TARGETS_CASE) $(TARGETS_INPUTS) --work $(TARGETS_CHECK_DIR)/cases
endif

# Every bad input must fail the targets it names, and the boundary case must pass its own.
check-targets-cases: $(TARGETS_TILE_FIGURES) $(TARGETS_TOP_FIGURES)
	@mkdir -p $(TARGETS_CHECK_DIR)
	$(PYTHON) $(TARGETS_SCRIPTS)/cases.py $(TARGETS_CASES) $(TARGETS_INPUTS) --work $(TARGETS_CHECK_DIR)/cases --judge \
	    > $(TARGETS_CHECK_DIR)/cases.txt; status=$$?; cat $(TARGETS_CHECK_DIR)/cases.txt; exit $$status
