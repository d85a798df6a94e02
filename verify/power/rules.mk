# Power by cell role and unit at both levels, from sign-off's power tables and a leakage run at SS
# POWER_BUILD points at the build whose layouts and sign-off folders are read (for example a release's clean build).

POWER_BUILD ?= $(BUILD_DIR)
POWER_DIR ?= $(BUILD_DIR)/power
POWER_SCRIPTS := $(PROJECT_ROOT)/verify/power
POWER_CASES := $(PROJECT_ROOT)/tests/cases/power
POWER_STA ?= sta

power_signoff = $(POWER_BUILD)/signoff/$(1)
power_results = $(POWER_BUILD)/$(1)/orfs/results/asap7/$(1)/base
POWER_TILE_SS_LIB ?= $(POWER_BUILD)/$(TILE)/views/$(TILE)_func_SS.lib

# Each tile counts at its own sign-off figure, as the top's sign-off counts it; give POWER_TILE_MW to override.
POWER_TILE_MW ?=

.PHONY: power-report power-cases power-source

power-report: $(POWER_DIR)/$(TILE)_breakdown.rst $(POWER_DIR)/$(TOP)_breakdown.rst \
    $(POWER_DIR)/$(TILE)_figures.tsv $(POWER_DIR)/$(TOP)_figures.tsv

# The outputs depend on the build that they were made from, so pointing POWER_BUILD elsewhere remakes them.
$(POWER_DIR)/source.txt: power-source
	@mkdir -p $(POWER_DIR)
	@echo "$(abspath $(POWER_BUILD)) $(POWER_TILE_MW)" | cmp -s - $@ || echo "$(abspath $(POWER_BUILD)) $(POWER_TILE_MW)" > $@

power_inputs = $(POWER_DIR)/source.txt $(call power_results,$(1))/6_final.v $(call power_results,$(1))/6_final.spef \
    $(call power_signoff,$(1))/activity/activity.tcl $(call power_signoff,$(1))/power/instances.tsv

# Leakage at SS
# The run reads the final netlist and parasitics with the SS libraries and sign-off's activity, so that every
# cell leaks in the state that the workload leaves it in. The line buffers have a typical view only.
$(POWER_DIR)/$(TILE)_ss.tsv: $(POWER_SCRIPTS)/corner_power.tcl $(call power_inputs,$(TILE))
	@mkdir -p $(POWER_DIR)
	POWER_LIBS='$(SLOW_LIBS)' POWER_DESIGN=$(TILE) \
	    POWER_NETLIST=$(call power_results,$(TILE))/6_final.v POWER_SPEF=$(call power_results,$(TILE))/6_final.spef \
	    POWER_ACTIVITY=$(call power_signoff,$(TILE))/activity/activity.tcl POWER_TABLE=$@ \
	    $(POWER_STA) -no_init -no_splash -threads 1 $(POWER_SCRIPTS)/corner_power.tcl > $(POWER_DIR)/$(TILE)_ss.log 2>&1 || \
	    { tail -1 $(POWER_DIR)/$(TILE)_ss.log; exit 1; }
	@tail -1 $(POWER_DIR)/$(TILE)_ss.log

$(POWER_DIR)/$(TOP)_ss.tsv: $(POWER_SCRIPTS)/corner_power.tcl $(call power_inputs,$(TOP)) $(POWER_TILE_SS_LIB)
	@mkdir -p $(POWER_DIR)
	POWER_LIBS='$(SLOW_LIBS) $(RAM_LIB) $(POWER_TILE_SS_LIB)' POWER_DESIGN=$(TOP) \
	    POWER_NETLIST=$(call power_results,$(TOP))/6_final.v POWER_SPEF=$(call power_results,$(TOP))/6_final.spef \
	    POWER_ACTIVITY=$(call power_signoff,$(TOP))/activity/activity.tcl POWER_TABLE=$@ \
	    $(POWER_STA) -no_init -no_splash -threads 1 $(POWER_SCRIPTS)/corner_power.tcl > $(POWER_DIR)/$(TOP)_ss.log 2>&1 || \
	    { tail -1 $(POWER_DIR)/$(TOP)_ss.log; exit 1; }
	@tail -1 $(POWER_DIR)/$(TOP)_ss.log

# Breakdowns
# Each run also writes the level's figures for the targets check (verify/targets) beside its breakdown.
POWER_BREAKDOWN = $(PYTHON) $(POWER_SCRIPTS)/breakdown.py $(addprefix --liberty ,$(TYPICAL_LIBS))

$(POWER_DIR)/$(TILE)_breakdown.rst $(POWER_DIR)/$(TILE)_figures.tsv &: $(POWER_DIR)/$(TILE)_ss.tsv $(POWER_SCRIPTS)/breakdown.py
	$(POWER_BREAKDOWN) --level $(TILE) --instances $(call power_signoff,$(TILE))/power/instances.tsv \
	    --netlist $(call power_results,$(TILE))/6_final.v --activity $(call power_signoff,$(TILE))/activity/activity.tcl \
	    --leakage-ss $< --out $(POWER_DIR)/$(TILE)_breakdown.rst --figures $(POWER_DIR)/$(TILE)_figures.tsv

$(POWER_DIR)/$(TOP)_breakdown.rst $(POWER_DIR)/$(TOP)_figures.tsv &: $(POWER_DIR)/$(TOP)_ss.tsv $(POWER_DIR)/$(TILE)_ss.tsv $(POWER_SCRIPTS)/breakdown.py \
    $(call power_inputs,$(TILE)) $(call power_signoff,$(TILE))/report.json
	tile_mw=$(POWER_TILE_MW); \
	if [ -z "$$tile_mw" ]; then \
	    tile_mw=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	        $(call power_signoff,$(TILE))/report.json) || { echo "power-report: FAIL (no tile power figure)"; exit 1; }; \
	fi; \
	$(POWER_BREAKDOWN) --liberty $(RAM_LIB) --liberty $(POWER_TILE_SS_LIB) --level $(TOP) \
	    --instances $(call power_signoff,$(TOP))/power/instances.tsv \
	    --netlist $(call power_results,$(TOP))/6_final.v --activity $(call power_signoff,$(TOP))/activity/activity.tcl \
	    --limits $(PROJECT_ROOT)/signoff/$(TOP).limits.toml --leakage-ss $< \
	    --tile-mw $$tile_mw --tile-instances $(call power_signoff,$(TILE))/power/instances.tsv \
	    --tile-leakage-ss $(POWER_DIR)/$(TILE)_ss.tsv --out $(POWER_DIR)/$(TOP)_breakdown.rst \
	    --figures $(POWER_DIR)/$(TOP)_figures.tsv

# Bad inputs
# Every table under tests/cases/power must make the breakdown fail, with the reason that its .reason file gives.
power-cases:
	@mkdir -p $(POWER_DIR)/cases
	@status=0; \
	for case in $(sort $(wildcard $(POWER_CASES)/*.tsv)); do \
	    name=$$(basename $$case .tsv); \
	    log=$(POWER_DIR)/cases/$$name.log; \
	    reason=$$(cat $(POWER_CASES)/$$name.reason) || { status=1; continue; }; \
	    if $(POWER_BREAKDOWN) --level $(TILE) --instances $$case --netlist $(call power_results,$(TILE))/6_final.v \
	        --out $(POWER_DIR)/cases/$$name.rst > $$log 2>&1; then \
	        echo "$$name: passed, and it must fail"; status=1; \
	    elif grep -q "^power breakdown: FAIL (.*$$reason" $$log; then \
	        echo "$$name: failed as it must: $$(cat $$log)"; \
	    else \
	        echo "$$name: did not fail for its reason ($$reason)"; cat $$log; status=1; \
	    fi; \
	done; \
	[ -n "$(wildcard $(POWER_CASES)/*.tsv)" ] || { echo "no case in $(POWER_CASES)"; status=1; }; \
	if [ $$status = 0 ]; then echo "power-cases: pass"; else echo "power-cases: FAIL"; fi; exit $$status

# Worst static drop of each level and the power around it, from its sign-off folder
IR_SPOTS_CASES := $(PROJECT_ROOT)/tests/cases/ir_spots

.PHONY: ir-spots ir-spots-cases
ir-spots:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	for level in $(TILE) $(TOP); do \
	    $(PYTHON) $(POWER_SCRIPTS)/ir_spots.py --signoff $(call power_signoff,$$level) > $(POWER_DIR)/$${level}_ir_spots.txt || status=1; \
	    echo "== $$level"; cat $(POWER_DIR)/$${level}_ir_spots.txt; \
	done; exit $$status

# Every folder under tests/cases/ir_spots must make the script fail, with the reason that its .reason file gives.
ir-spots-cases:
	@status=0; \
	for case in $(sort $(wildcard $(IR_SPOTS_CASES)/*.reason)); do \
	    name=$$(basename $$case .reason); \
	    reason=$$(cat $$case); \
	    if output=$$($(PYTHON) $(POWER_SCRIPTS)/ir_spots.py --signoff $(IR_SPOTS_CASES)/$$name 2>&1); then \
	        echo "$$name: passed, and it must fail"; status=1; \
	    elif echo "$$output" | grep -q "^ir_spots: FAIL (.*$$reason"; then \
	        echo "$$name: failed as it must: $$(echo "$$output" | tail -1)"; \
	    else \
	        echo "$$name: did not fail for its reason ($$reason)"; echo "$$output"; status=1; \
	    fi; \
	done; \
	[ -n "$(wildcard $(IR_SPOTS_CASES)/*.reason)" ] || { echo "no case in $(IR_SPOTS_CASES)"; status=1; }; \
	if [ $$status = 0 ]; then echo "ir-spots-cases: pass"; else echo "ir-spots-cases: FAIL"; fi; exit $$status
