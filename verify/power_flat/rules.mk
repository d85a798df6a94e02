# Flat power of the top on its sustained workload, each tile from its own routed netlist and parasitics

# inputs, from this build or from the build folder that POWER_FLAT_FROM names
POWER_FLAT_FROM ?=
POWER_FLAT_BUILD := $(if $(POWER_FLAT_FROM),$(abspath $(POWER_FLAT_FROM)),$(BUILD_DIR))
POWER_FLAT_TILE_RESULTS ?= $(POWER_FLAT_BUILD)/$(TILE)/orfs/results/asap7/$(TILE)/base
POWER_FLAT_TOP_RESULTS ?= $(POWER_FLAT_BUILD)/$(TOP)/orfs/results/asap7/$(TOP)/base
POWER_FLAT_TILE_NETLIST ?= $(POWER_FLAT_TILE_RESULTS)/6_final.v
POWER_FLAT_TILE_SPEF ?= $(POWER_FLAT_TILE_RESULTS)/6_final.spef
POWER_FLAT_TOP_NETLIST ?= $(POWER_FLAT_TOP_RESULTS)/6_final.v
POWER_FLAT_TOP_SPEF ?= $(POWER_FLAT_TOP_RESULTS)/6_final.spef
POWER_FLAT_TILE_SIGNOFF ?= $(POWER_FLAT_BUILD)/signoff/$(TILE)/report.json
POWER_FLAT_LIBS := $(TYPICAL_LIBS) $(RAM_LIB)

# workloads: the top's sustained workload as design.json lists it, and the run of the tile bench
# that carries one tile's traffic under it, timed from the FIGURE that POWER_FLAT_TILE_WINDOW names
POWER_FLAT_PLUSARGS := +test=workload +period_ns=0.833
POWER_FLAT_BENCH_TOP := nlm_top_tb
POWER_FLAT_BENCH_FILES := $(addprefix $(PROJECT_ROOT)/,model/nlm_model_pkg.sv tb/models/fakeram_256x64.sv \
    tb/top/nlm_top_bench_pkg.sv tb/top/nlm_top_tb.sv)
POWER_FLAT_TILE_PLUSARGS := +test=workload +seed=9 +period_ns=0.833
POWER_FLAT_TILE_WINDOW := workload_start_ns
POWER_FLAT_TILE_BENCH_TOP := nlm_tile_tb
POWER_FLAT_TILE_BENCH_FILES := $(addprefix $(PROJECT_ROOT)/,model/nlm_model_pkg.sv tb/tile/nlm_tile_tb.sv)
POWER_FLAT_PROBE := $(PROJECT_ROOT)/verify/power_flat/power_flat_probe.sv
POWER_FLAT_CLOCKS := clk 0.833 reg_clk 5.0
POWER_FLAT_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# A pin without simulated activity gets the timer's propagated estimate; above this share of a
# level's or a tile's pins the figures are not taken.
POWER_FLAT_UNANNOTATED_MAX_PCT ?= 0.5

# The tile bench's run must match the top's workload: at each port, duty and toggle rate within this
# share of the top's figure, or within the absolute margin where the top's figure is below the floor,
# and the tile's total power within this share of the mean of the eight tiles.
POWER_FLAT_PORT_SHARE := 0.10
POWER_FLAT_PORT_MARGIN := 0.02
POWER_FLAT_PORT_FLOOR := 0.2
POWER_FLAT_POWER_SHARE := 0.05

# POWER_FLAT_CASE names a bad input of tests/cases/power_flat, whose lines set the variables above.
POWER_FLAT_CASE ?=
ifneq ($(POWER_FLAT_CASE),)
include $(POWER_FLAT_CASE)
endif
POWER_FLAT_DIR := $(BUILD_DIR)/power/flat$(if $(POWER_FLAT_CASE),_case_$(basename $(notdir $(POWER_FLAT_CASE))))
POWER_FLAT_REPORT := $(if $(POWER_FLAT_CASE),$(POWER_FLAT_DIR)/flat_tiles.rst,$(BUILD_DIR)/power/flat_tiles.rst)
POWER_FLAT_SOURCES := $(PROJECT_ROOT)/verify/power_flat
POWER_FLAT_STA ?= sta

POWER_FLAT_INPUTS = $(POWER_FLAT_TILE_NETLIST) $(POWER_FLAT_TILE_SPEF) $(POWER_FLAT_TOP_NETLIST) \
    $(POWER_FLAT_TOP_SPEF) $(POWER_FLAT_TILE_SIGNOFF) $(POWER_FLAT_LIBS)

# one power session: folder, name, top module, top netlist, top SPEF, tile netlist, tile SPEF, pin
# activity, scope, clocks, the table of each cell's power (empty for none), and the clocks' transition
# at ideal clocks (empty for propagated clocks)
define power_flat_session
	cd $(1) && mkdir -p $(2) && POWER_LIBS='$(POWER_FLAT_LIBS)' POWER_TOP_MODULE=$(3) \
	    POWER_TOP_NETLIST=$(4) POWER_TOP_SPEF=$(5) POWER_TILE_NETLIST=$(6) \
	    POWER_TILE_SPEF=$(7) POWER_TILE_MODULE=$(TILE) POWER_ACTIVITY=$(1)/$(8) POWER_SCOPE=$(9) \
	    POWER_CLOCKS='$(10)' POWER_OUT=$(1)/$(2) POWER_INSTANCES=$(11) POWER_CLOCK_TRANSITION=$(12) \
	    /usr/bin/time -f '%e s %M kB' -o $(2)/runtime.txt $(POWER_FLAT_STA) -no_init -threads $(THREADS) -exit \
	    $(POWER_FLAT_SOURCES)/power_flat.tcl > $(2)/power.log 2>&1; \
	grep '^power_flat' $(2)/power.log; cat $(2)/runtime.txt
endef

# pin activity of the tile bench's run: folder, tile netlist
define power_flat_tile_pins
	cd $(1) && $(PYTHON) -B $(POWER_FLAT_SOURCES)/pin_activity.py --saif tile_bench_activity.saif \
	    --netlist $(TILE)=$(2) --scope $(POWER_FLAT_TILE_BENCH_TOP)/dut=$(TILE) \
	    --out tile_bench_pins.saif --tsv tile_bench_pins.tsv
endef

.PHONY: power-flat power-flat-inputs
power-flat-inputs:
	@test -z "$(POWER_FLAT_CASE)" || test -f "$(POWER_FLAT_CASE)" || { echo "power_flat: FAIL (no case $(POWER_FLAT_CASE))"; exit 1; }
	@for file in $(POWER_FLAT_INPUTS) $(POWER_FLAT_BENCH_FILES) $(POWER_FLAT_TILE_BENCH_FILES); do \
	    test -s $$file || { echo "power_flat: FAIL (no $$file)"; exit 1; }; \
	done
	@grep -qF '"$(POWER_FLAT_PLUSARGS)"' $(PROJECT_ROOT)/design.json \
	    || { echo "power_flat: FAIL (design.json has no workload '$(POWER_FLAT_PLUSARGS)')"; exit 1; }
	rm -rf $(POWER_FLAT_DIR) && mkdir -p $(POWER_FLAT_DIR)

power-flat-simulate: power-flat-inputs

power-flat: power-flat-simulate
	@echo "== power_flat: pin activity"
	cd $(POWER_FLAT_DIR) && $(PYTHON) -B $(POWER_FLAT_SOURCES)/pin_activity.py --saif net_activity.saif \
	    --netlist $(TOP)=$(POWER_FLAT_TOP_NETLIST) --netlist $(TILE)=$(POWER_FLAT_TILE_NETLIST) \
	    --scope $(POWER_FLAT_BENCH_TOP)/dut=$(TOP) \
	    $(foreach tile,$(POWER_FLAT_TILES),--scope $(POWER_FLAT_BENCH_TOP)/dut/$(tile)=$(TILE)) \
	    --hierarchical $(TILE) --out pin_activity.saif --tsv pin_activity.tsv
	cd $(POWER_FLAT_DIR) && $(PYTHON) -B $(POWER_FLAT_SOURCES)/pin_activity.py --saif net_activity.saif \
	    --netlist $(TILE)=$(POWER_FLAT_TILE_NETLIST) --scope $(POWER_FLAT_BENCH_TOP)/dut/$(firstword $(POWER_FLAT_TILES))=$(TILE) \
	    --out tile_workload_pins.saif --tsv tile_workload_pins.tsv
	$(call power_flat_tile_pins,$(POWER_FLAT_DIR),$(POWER_FLAT_TILE_NETLIST))
	cd $(POWER_FLAT_DIR) && $(PYTHON) -B $(POWER_FLAT_SOURCES)/port_activity.py --saif net_activity.saif \
	    $(foreach tile,$(POWER_FLAT_TILES),--instance $(tile)=$(POWER_FLAT_BENCH_TOP)/dut/$(tile)) \
	    --period-ns $(word 2,$(POWER_FLAT_CLOCKS)) --tsv ports_workload.tsv
	cd $(POWER_FLAT_DIR) && $(PYTHON) -B $(POWER_FLAT_SOURCES)/port_activity.py --saif tile_bench_activity.saif \
	    --instance tile_bench=$(POWER_FLAT_TILE_BENCH_TOP)/dut --period-ns $(word 2,$(POWER_FLAT_CLOCKS)) \
	    --tsv ports_tile_bench.tsv
	@echo "== power_flat: power of the top with the tiles' netlists and parasitics"
	$(call power_flat_session,$(POWER_FLAT_DIR),flat,$(TOP),$(POWER_FLAT_TOP_NETLIST),$(POWER_FLAT_TOP_SPEF),$(POWER_FLAT_TILE_NETLIST),$(POWER_FLAT_TILE_SPEF),pin_activity.saif,$(POWER_FLAT_BENCH_TOP)/dut,$(POWER_FLAT_CLOCKS))
	@echo "== power_flat: power of the tile on its own bench"
	$(call power_flat_session,$(POWER_FLAT_DIR),tile_bench,$(TILE),$(POWER_FLAT_TILE_NETLIST),$(POWER_FLAT_TILE_SPEF),$(POWER_FLAT_TILE_NETLIST),none,tile_bench_pins.saif,$(POWER_FLAT_TILE_BENCH_TOP)/dut,$(wordlist 1,2,$(POWER_FLAT_CLOCKS)))
	@echo "== power_flat: power of $(firstword $(POWER_FLAT_TILES)) alone on its activity in the top, by group"
	$(call power_flat_session,$(POWER_FLAT_DIR),tile_workload,$(TILE),$(POWER_FLAT_TILE_NETLIST),$(POWER_FLAT_TILE_SPEF),$(POWER_FLAT_TILE_NETLIST),none,tile_workload_pins.saif,$(POWER_FLAT_BENCH_TOP)/dut/$(firstword $(POWER_FLAT_TILES)),$(wordlist 1,2,$(POWER_FLAT_CLOCKS)))
	@$(PYTHON) -B $(POWER_FLAT_SOURCES)/summary.py --dir $(POWER_FLAT_DIR) --tiles $(POWER_FLAT_TILES) \
	    --signoff $(POWER_FLAT_TILE_SIGNOFF) --unannotated-max $(POWER_FLAT_UNANNOTATED_MAX_PCT) \
	    --tile-run '$(POWER_FLAT_TILE_PLUSARGS)' --port-share $(POWER_FLAT_PORT_SHARE) \
	    --port-margin $(POWER_FLAT_PORT_MARGIN) --port-floor $(POWER_FLAT_PORT_FLOOR) \
	    --power-share $(POWER_FLAT_POWER_SHARE) \
	    --inputs $(POWER_FLAT_TOP_NETLIST) $(POWER_FLAT_TOP_SPEF) $(POWER_FLAT_TILE_NETLIST) $(POWER_FLAT_TILE_SPEF) \
	    --report $(POWER_FLAT_REPORT)

# Power run at placement
# The tile alone on the tile bench's workload run, as above, on the netlist of a saved stage of the
# tile's flow (POWER_PLACE_STAGE) with the router's estimate of its parasitics from the placement. The
# stage's database comes from this build or from POWER_FLAT_FROM. Before the clock tree is built the
# clock net runs unbuffered from the port to the clock gates and registers, so the figure leaves out
# the tree's buffers.
POWER_PLACE_STAGE ?= 3_place
POWER_PLACE_DB ?= $(POWER_FLAT_TILE_RESULTS)/$(POWER_PLACE_STAGE).odb
POWER_PLACE_RC ?= $(ASAP7_DIR)/setRC.tcl

# Before the tree (stages 1 to 3) the clocks stay ideal, with the tree's slew aim at every register,
# the 60 ps of TILE_CTS_ARGS, in ns. Propagated through the unbuffered nets at release 1.3's placement
# they reached the registers at 440 ps on average and added 2.9 mW of flop internal power that no
# built tree draws.
POWER_PLACE_CLOCK_TRANSITION ?= $(if $(filter 1_% 2_% 3_%,$(POWER_PLACE_STAGE)),0.060)

# POWER_PLACE_CASE names a bad input of tests/cases/power_place, whose lines set the variables above.
POWER_PLACE_CASE ?=
ifneq ($(POWER_PLACE_CASE),)
include $(POWER_PLACE_CASE)
endif
POWER_PLACE_NAME := place_$(POWER_PLACE_STAGE)$(if $(POWER_PLACE_CASE),_case_$(basename $(notdir $(POWER_PLACE_CASE))))
POWER_PLACE_DIR := $(BUILD_DIR)/power/$(POWER_PLACE_NAME)
POWER_PLACE_REPORT := $(BUILD_DIR)/power/$(POWER_PLACE_NAME).rst
POWER_PLACE_NETLIST := $(POWER_PLACE_DIR)/$(TILE)_$(POWER_PLACE_STAGE).v
POWER_PLACE_SPEF := $(POWER_PLACE_DIR)/$(TILE)_$(POWER_PLACE_STAGE).spef

.PHONY: power-place power-place-inputs
power-place-inputs:
	@test -z "$(POWER_PLACE_CASE)" || test -f "$(POWER_PLACE_CASE)" || { echo "power_place: FAIL (no case $(POWER_PLACE_CASE))"; exit 1; }
	@for file in $(POWER_PLACE_DB) $(POWER_PLACE_RC) $(POWER_FLAT_LIBS) $(POWER_FLAT_TILE_BENCH_FILES); do \
	    test -s $$file || { echo "power_place: FAIL (no $$file)"; exit 1; }; \
	done
	rm -rf $(POWER_PLACE_DIR) && mkdir -p $(POWER_PLACE_DIR)

power-place-stage: power-place-inputs
power-place-simulate: power-place-stage

power-place: power-place-simulate
	@echo "== power_place: pin activity"
	$(call power_flat_tile_pins,$(POWER_PLACE_DIR),$(POWER_PLACE_NETLIST))
	@echo "== power_place: power of the tile at $(POWER_PLACE_STAGE) on its own bench"
	$(call power_flat_session,$(POWER_PLACE_DIR),tile_bench,$(TILE),$(POWER_PLACE_NETLIST),$(POWER_PLACE_SPEF),$(POWER_PLACE_NETLIST),none,tile_bench_pins.saif,$(POWER_FLAT_TILE_BENCH_TOP)/dut,$(wordlist 1,2,$(POWER_FLAT_CLOCKS)),$(POWER_PLACE_DIR)/instances.tsv,$(POWER_PLACE_CLOCK_TRANSITION))
	@echo "== power_place: power by unit"
	$(POWER_BREAKDOWN) --level $(TILE) --instances $(POWER_PLACE_DIR)/instances.tsv --netlist $(POWER_PLACE_NETLIST) \
	    --table "the power run's table at TT" --netlist-name "the netlist of $(POWER_PLACE_STAGE)" \
	    --out $(POWER_PLACE_DIR)/breakdown.rst \
	    || { echo "power_place: FAIL (no breakdown by unit)"; exit 1; }
	@$(PYTHON) -B $(POWER_FLAT_SOURCES)/place_summary.py --dir $(POWER_PLACE_DIR) --stage $(POWER_PLACE_STAGE) \
	    --unannotated-max $(POWER_FLAT_UNANNOTATED_MAX_PCT) --tile-run '$(POWER_FLAT_TILE_PLUSARGS)' \
	    --breakdown $(POWER_PLACE_DIR)/breakdown.rst --inputs $(POWER_PLACE_DB) $(POWER_PLACE_RC) \
	    --report $(POWER_PLACE_REPORT)
