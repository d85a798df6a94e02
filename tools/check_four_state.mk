# Four-state simulation of the final netlists after reset (poppy), at the tile and at the top.
# Included after tools.mk and nlm_top.mk. FOUR_STATE_CASE names a bad input of tests/cases/four_state;
# its name starts with the level it breaks.

POPPY ?= poppy
FOUR_STATE_THREADS ?= 2
FOUR_STATE_TIMEOUT ?= 900
FOUR_STATE_CASE ?=
FOUR_STATE_SOURCES := $(PROJECT_ROOT)/verify/four_state
FOUR_STATE_DIR := $(BUILD_DIR)/checks/four_state
FOUR_STATE_RUN := $(FOUR_STATE_DIR)/$(if $(FOUR_STATE_CASE),$(basename $(notdir $(FOUR_STATE_CASE))),final)
FOUR_STATE_LEVELS := $(if $(FOUR_STATE_CASE),$(firstword $(subst _, ,$(notdir $(FOUR_STATE_CASE)))),tile top)
FOUR_STATE_CELL_MODELS := $(ASAP7_DIR)/verilog/stdcell
FOUR_STATE_RAM_MODEL := $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv
TILE_FINAL_NETLIST := $(TILE_RESULTS)/6_final.v
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v

# The tile bench's strip width follows WINDOW_COLUMNS of the netlist.
FOUR_STATE_STRIP_BITS = $(shell sed -nE 's/^ *input \[([0-9]+):0\] strip_data;.*/\1/p' $(TILE_FINAL_NETLIST) | awk '{print $$1 + 1}')

# The netlists start from X in every flop and run without timing, so both clocks toggle at their
# periods on a 1 ps grid.
FOUR_STATE_POPPY = $(POPPY) sim -nospecify --timescale 1ps/1ps --threads $(FOUR_STATE_THREADS) \
    --build-threads $(FOUR_STATE_THREADS) --seed 1

# one level: name, bench module, options
define four_state_sim
	cd $(FOUR_STATE_RUN) && /usr/bin/time -f '%e' -o $(1).seconds timeout $(FOUR_STATE_TIMEOUT) \
	    $(FOUR_STATE_POPPY) -f $(1).f --top $(2) $(3) > $(1).log 2>&1; echo $$? > $(1).status
endef

.PHONY: check-four_state
check-four_state:
	@test -z "$(FOUR_STATE_CASE)" || test -f "$(FOUR_STATE_CASE)" || { echo "four_state: FAIL (no case $(FOUR_STATE_CASE))"; exit 1; }
	@test -s $(TILE_FINAL_NETLIST) || { echo "four_state: FAIL (no $(TILE_FINAL_NETLIST))"; exit 1; }
	@test -s $(TOP_FINAL_NETLIST) || { echo "four_state: FAIL (no $(TOP_FINAL_NETLIST))"; exit 1; }
	rm -rf $(FOUR_STATE_RUN) && mkdir -p $(FOUR_STATE_RUN)/cells

# The kit's models cover the regular threshold cells only, and the other thresholds share their function.
	for model in $(FOUR_STATE_CELL_MODELS)/asap7sc7p5t_*.v; do \
	    name=$$(basename $$model .v); \
	    for vt in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(FOUR_STATE_RUN)/cells/$${name}_$$vt.v || exit 1; \
	    done; \
	done

	cp $(TILE_FINAL_NETLIST) $(FOUR_STATE_RUN)/nlm_tile.v
	cp $(TOP_FINAL_NETLIST) $(FOUR_STATE_RUN)/nlm_top.v
	$(if $(FOUR_STATE_CASE),$(PYTHON) $(FOUR_STATE_SOURCES)/break_reset.py --case $(FOUR_STATE_CASE) \
	    --netlist $(FOUR_STATE_RUN)/nlm_$(FOUR_STATE_LEVELS).v -o $(FOUR_STATE_RUN)/nlm_$(FOUR_STATE_LEVELS)_case.v \
	    && mv $(FOUR_STATE_RUN)/nlm_$(FOUR_STATE_LEVELS)_case.v $(FOUR_STATE_RUN)/nlm_$(FOUR_STATE_LEVELS).v)

	$(if $(filter tile,$(FOUR_STATE_LEVELS)),$(PYTHON) $(FOUR_STATE_SOURCES)/registers.py \
	    --netlist $(FOUR_STATE_RUN)/nlm_tile.v --scope nlm_tile_four_state_tb.dut > $(FOUR_STATE_RUN)/tile_registers.sv)
	$(if $(filter top,$(FOUR_STATE_LEVELS)),$(PYTHON) $(FOUR_STATE_SOURCES)/registers.py \
	    --netlist $(FOUR_STATE_RUN)/nlm_top.v --scope nlm_top_four_state_tb.dut \
	    --block nlm_tile $(FOUR_STATE_RUN)/nlm_tile.v > $(FOUR_STATE_RUN)/top_registers.sv)
	ls $(FOUR_STATE_RUN)/cells/*.v > $(FOUR_STATE_RUN)/cells.f
	{ cat $(FOUR_STATE_RUN)/cells.f; echo $(FOUR_STATE_RUN)/nlm_tile.v; echo $(FOUR_STATE_RUN)/tile_registers.sv; \
	    echo $(FOUR_STATE_SOURCES)/nlm_tile_four_state_tb.sv; } > $(FOUR_STATE_RUN)/tile.f
	{ cat $(FOUR_STATE_RUN)/cells.f; echo $(FOUR_STATE_RAM_MODEL); echo $(FOUR_STATE_RUN)/nlm_tile.v; \
	    echo $(FOUR_STATE_RUN)/nlm_top.v; echo $(FOUR_STATE_RUN)/top_registers.sv; \
	    echo $(FOUR_STATE_SOURCES)/nlm_top_four_state_tb.sv; } > $(FOUR_STATE_RUN)/top.f

	$(if $(filter tile,$(FOUR_STATE_LEVELS)),$(call four_state_sim,tile,nlm_tile_four_state_tb,-G STRIP_BITS=$(FOUR_STATE_STRIP_BITS)))
	$(if $(filter top,$(FOUR_STATE_LEVELS)),$(call four_state_sim,top,nlm_top_four_state_tb,))
	@$(PYTHON) $(FOUR_STATE_SOURCES)/verdict.py --run $(FOUR_STATE_RUN) --levels $(FOUR_STATE_LEVELS) \
	    > $(FOUR_STATE_RUN)/verdict.txt; status=$$?; cat $(FOUR_STATE_RUN)/verdict.txt; exit $$status
