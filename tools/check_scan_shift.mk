# Scan shift simulation in poppy of the final netlists, the top with the tiles' own final netlist inside

POPPY ?= poppy
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_TIMEOUT ?= 900
SCAN_SHIFT_SCRIPTS := $(PROJECT_ROOT)/verify/scan_shift
SCAN_SHIFT_DIR := $(BUILD_DIR)/checks/scan_shift
SCAN_SHIFT_RAM_MODEL := $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv
SCAN_SHIFT_KIT_MODELS := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# levels: top module, chain count, testbench and netlists, the level's own netlist last
scan_shift_top.tile := nlm_tile
scan_shift_chains.tile := 4
scan_shift_bench.tile := scan_shift_tile_tb
scan_shift_netlists.tile := $(TILE_RESULTS)/6_final.v
scan_shift_top.top := nlm_top
scan_shift_chains.top := 16
scan_shift_bench.top := scan_shift_top_tb
scan_shift_netlists.top := $(TILE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

SCAN_SHIFT_CASE_NAME = $(basename $(notdir $(CHECK_CASE)))
SCAN_SHIFT_LEVELS = $(if $(CHECK_CASE),$(shell sed -n 's/^level  *//p' $(CHECK_CASE)),tile top)
SCAN_SHIFT_OUT = $(SCAN_SHIFT_DIR)/$(if $(CHECK_CASE),case_$(SCAN_SHIFT_CASE_NAME),final)

# The kit models one threshold voltage; the netlists use three, whose cells share function and pins, so
# run-time copies carry the other two suffixes.
$(SCAN_SHIFT_DIR)/models/stamp: $(SCAN_SHIFT_KIT_MODELS)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@for model in $(SCAN_SHIFT_KIT_MODELS); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(dir $@)/$$name.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(dir $@)/$${name}_L.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(dir $@)/$${name}_SL.v; \
	done
	@touch $@

# One level: trace the real netlist for the expectations, break a copy if the case asks, trace what is
# simulated, then shift. Every step runs, and the level's verdict is written to its folder.
define scan_shift_level
-@out=$(SCAN_SHIFT_OUT)/$(1); rm -rf $$out && mkdir -p $$out; status=0; reasons=""; \
	models="$(addprefix --model ,$(SCAN_SHIFT_KIT_MODELS) $(SCAN_SHIFT_RAM_MODEL))"; \
	netlists="$(scan_shift_netlists.$(1))"; \
	for netlist in $$netlists; do test -s $$netlist || { echo "$(1): no netlist $$netlist"; echo "missing netlist" > $$out/verdict; exit 1; }; done; \
	echo "== $(1): trace of the final netlist"; \
	$(PYTHON) -B $(SCAN_SHIFT_SCRIPTS)/trace_chains.py $$(for netlist in $$netlists; do echo --netlist $$netlist; done) $$models \
	    --top $(scan_shift_top.$(1)) --chains $(scan_shift_chains.$(1)) --json $$out/expected.json \
	    --include $$out/scan_chains.svh $(if $(CHECK_CASE),--case $(CHECK_CASE)) > $$out/trace.log 2>&1 \
	    || { status=1; reasons="$$reasons trace"; }; \
	cat $$out/trace.log; \
	test -s $$out/scan_chains.svh || { echo "$(1): no expectations"; echo "no expectations" > $$out/verdict; exit 1; }; \
	simulated="$$netlists"; \
	if [ -n "$(CHECK_CASE)" ] && grep -Eq '^(swap|break|gate) ' $(CHECK_CASE); then \
	    edited=$$(echo $$netlists | awk '{print $$NF}'); \
	    rest=$$(echo $$netlists | awk '{$$NF=""; print}'); \
	    $(PYTHON) -B $(SCAN_SHIFT_SCRIPTS)/break_chains.py $$(for netlist in $$netlists; do echo --netlist $$netlist; done) $$models \
	        --top $(scan_shift_top.$(1)) --chains $(scan_shift_chains.$(1)) --case $(CHECK_CASE) \
	        --edit $$edited --out $$out/broken.v > $$out/break.log 2>&1 \
	        || { cat $$out/break.log; echo "$(1): the case could not be applied"; echo "case not applied" > $$out/verdict; exit 1; }; \
	    cat $$out/break.log; \
	    simulated="$$rest $$out/broken.v"; \
	    echo "== $(1): trace of the broken copy"; \
	    $(PYTHON) -B $(SCAN_SHIFT_SCRIPTS)/trace_chains.py $$(for netlist in $$simulated; do echo --netlist $$netlist; done) $$models \
	        --top $(scan_shift_top.$(1)) --chains $(scan_shift_chains.$(1)) --json $$out/broken.json \
	        --include $$out/broken.svh > $$out/trace_broken.log 2>&1 \
	        || { status=1; reasons="$$reasons broken-trace"; }; \
	    cat $$out/trace_broken.log; \
	fi; \
	{ ls $(SCAN_SHIFT_DIR)/models/*.v; echo $(SCAN_SHIFT_RAM_MODEL); for netlist in $$simulated; do echo $$netlist; done; \
	  echo $(SCAN_SHIFT_SCRIPTS)/scan_shift_driver.sv; echo $(SCAN_SHIFT_SCRIPTS)/$(scan_shift_bench.$(1)).sv; } > $$out/files.f; \
	for resets in released low; do \
	    echo "== $(1): shift simulation, resets $$resets"; \
	    log=$$out/simulation_$$resets.log; \
	    ( cd $$out && /usr/bin/time -f 'runtime %e s, %M kB' -o runtime_$$resets.txt timeout $(SCAN_SHIFT_TIMEOUT) \
	        $(POPPY) sim -f files.f --top $(scan_shift_bench.$(1)) --seed $(SCAN_SHIFT_SEED) -nospecify -I $$out \
	        --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) $$([ $$resets = low ] && echo +reset_low) \
	        > $$log 2>&1 ); \
	    sim_status=$$?; \
	    grep -E '^(chain|shifted|SCAN SHIFT|ERROR)' $$log | head -40 | grep . || tail -5 $$log; cat $$out/runtime_$$resets.txt; \
	    if [ $$sim_status != 0 ] || [ "$$(tail -1 $$log)" != "SCAN SHIFT PASS" ]; then \
	        status=1; reasons="$$reasons simulation-resets-$$resets(exit $$sim_status)"; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo pass > $$out/verdict; else echo "fail:$$reasons" > $$out/verdict; fi; \
	echo "$(1): $$(cat $$out/verdict)"

endef

# CHECK_CASE=tests/cases/scan_shift/NAME.case runs one bad input at the level that the case names.
.PHONY: check-scan_shift
check-scan_shift: $(SCAN_SHIFT_DIR)/models/stamp
	@test -n "$(strip $(SCAN_SHIFT_LEVELS))" || { echo "scan_shift: FAIL (no level in $(CHECK_CASE))"; exit 1; }
	@test -z "$(filter-out tile top,$(SCAN_SHIFT_LEVELS))" || { echo "scan_shift: FAIL (unknown level $(SCAN_SHIFT_LEVELS))"; exit 1; }
	$(foreach level,$(SCAN_SHIFT_LEVELS),$(call scan_shift_level,$(level)))
	@failed=""; for level in $(SCAN_SHIFT_LEVELS); do \
	    verdict=$$(cat $(SCAN_SHIFT_OUT)/$$level/verdict 2>/dev/null || echo "no verdict"); \
	    [ "$$verdict" = pass ] || failed="$$failed $$level: $$verdict;"; \
	done; \
	if [ -z "$$failed" ]; then echo "scan_shift: pass"; else echo "scan_shift: FAIL ($${failed# })"; exit 1; fi
