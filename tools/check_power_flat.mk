# Simulations of the flat power run in poppy: the top's workload on the final netlists, and the tile's
# own bench on the tile's netlist. Included after tools.mk and nlm_top.mk; verify/power_flat/rules.mk
# sets the inputs and runs the rest. The power run at placement (power-place) writes its netlist and
# parasitics here with laypnr and simulates the tile bench the same way.

POPPY ?= poppy
POWER_FLAT_SIM_THREADS ?= $(THREADS)
POWER_FLAT_SIM_TIMEOUT ?= 1200
POWER_FLAT_KIT_MODELS := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
POWER_FLAT_RAM_MODEL := $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv

# The netlists start with every flop at a random value (a fixed seed) rather than X, because the top
# bench fails on an unknown scan_out, and the scan flops that no reset clears would hold X through the
# whole run. The bench's own checks still run, and the run must pass them.
POWER_FLAT_POPPY = $(POPPY) sim -nospecify -initreg random:1 --seed 1 --threads $(POWER_FLAT_SIM_THREADS) \
    --build-threads $(POWER_FLAT_SIM_THREADS)

# one run: folder, name, file list, bench module, options; writes NAME.log and NAME.status
define power_flat_sim
	cd $(1) && /usr/bin/time -f '%e s %M kB' -o $(2).runtime timeout $(POWER_FLAT_SIM_TIMEOUT) \
	    $(POWER_FLAT_POPPY) -f $(3) --top $(4) $(5) > $(2).log 2>&1; echo $$? > $(2).status
endef

# The kit models one threshold voltage; the netlists use three, whose cells share function and pins, so
# run-time copies carry the other two suffixes. Argument: folder.
define power_flat_models
	@mkdir -p $(1)/models && for model in $(POWER_FLAT_KIT_MODELS); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(1)/models/$$name.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(1)/models/$${name}_L.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(1)/models/$${name}_SL.v; \
	done
endef

# The tile bench on the tile RTL finds its window, which opens at the FIGURE that POWER_FLAT_TILE_WINDOW
# names, or at the start where that is empty, and the run on the tile netlist writes the activity from
# that time on. Both must pass the bench, and both must open the window at the same time. Arguments:
# folder, tile netlist, name of the run in its messages.
define power_flat_tile_runs
	@{ ls $(1)/models/*.v; echo $(2) $(POWER_FLAT_TILE_BENCH_FILES); } \
	    | tr ' ' '\n' | grep . > $(1)/tile_bench.f
	@{ echo $(TILE_RTL) $(POWER_FLAT_TILE_BENCH_FILES); } | tr ' ' '\n' | grep . > $(1)/tile_rtl.f
	@echo "== $(3): tile bench on the tile RTL, for its window"
	$(call power_flat_sim,$(1),tile_rtl,tile_rtl.f,$(POWER_FLAT_TILE_BENCH_TOP),$(POWER_FLAT_TILE_PLUSARGS))
	@grep -E '^(test|BENCH|FIGURE)' $(1)/tile_rtl.log; cat $(1)/tile_rtl.runtime
	@test "$$(cat $(1)/tile_rtl.status)" = 0 && grep -qx 'BENCH PASS' $(1)/tile_rtl.log \
	    || { echo "$(3): FAIL (the RTL run of the tile bench failed, $(1)/tile_rtl.log)"; exit 1; }
	@if [ -n "$(POWER_FLAT_TILE_WINDOW)" ]; then \
	    sed -n 's/^FIGURE $(POWER_FLAT_TILE_WINDOW) \([0-9.]*\)$$/\1/p' $(1)/tile_rtl.log > $(1)/tile_window_ns.txt; \
	    test "$$(wc -l < $(1)/tile_window_ns.txt)" = 1 \
	        || { echo "$(3): FAIL (the tile bench printed no single FIGURE $(POWER_FLAT_TILE_WINDOW))"; exit 1; }; \
	else echo 0 > $(1)/tile_window_ns.txt; fi
	@echo "== $(3): tile bench on the tile netlist, activity from $$(cat $(1)/tile_window_ns.txt) ns"
	$(call power_flat_sim,$(1),tile_bench,tile_bench.f,$(POWER_FLAT_TILE_BENCH_TOP),$(POWER_FLAT_TILE_PLUSARGS) \
	    --activity tile_bench_activity.saif --activity-scope $(POWER_FLAT_TILE_BENCH_TOP).dut \
	    --activity-from $$(awk '{ printf "%d", $$1 * 1000 + 0.5 }' tile_window_ns.txt))
	@grep -E '^(test|BENCH|FIGURE)' $(1)/tile_bench.log; cat $(1)/tile_bench.runtime
	@test "$$(cat $(1)/tile_bench.status)" = 0 && grep -qx 'BENCH PASS' $(1)/tile_bench.log \
	    || { echo "$(3): FAIL (the tile bench run failed, $(1)/tile_bench.log)"; exit 1; }
	@test -z "$(POWER_FLAT_TILE_WINDOW)" \
	    || grep -qxF "FIGURE $(POWER_FLAT_TILE_WINDOW) $$(cat $(1)/tile_window_ns.txt)" $(1)/tile_bench.log \
	    || { echo "$(3): FAIL (the tile netlist run opened its window at another time than the RTL)"; exit 1; }
	@test -s $(1)/tile_bench_activity.saif || { echo "$(3): FAIL (no tile bench activity written)"; exit 1; }
endef

# The RTL run finds the window of the steady workload (the probe prints it), and the netlist run writes
# the nets' activity from that time on. Both must pass the bench, and both must open the window at the
# same time. The tile bench follows on the tile's final netlist.
.PHONY: power-flat-simulate
power-flat-simulate:
	$(call power_flat_models,$(POWER_FLAT_DIR))
	@{ echo $(POWER_FLAT_KIT_MODELS) $(TOP_RTL) $(TILE_RTL) $(POWER_FLAT_BENCH_FILES) $(POWER_FLAT_PROBE); } \
	    | tr ' ' '\n' | grep . | awk '!seen[$$0]++' > $(POWER_FLAT_DIR)/rtl.f
	@{ ls $(POWER_FLAT_DIR)/models/*.v; echo $(POWER_FLAT_TILE_NETLIST) $(POWER_FLAT_TOP_NETLIST) \
	    $(POWER_FLAT_BENCH_FILES) $(POWER_FLAT_PROBE); } | tr ' ' '\n' | grep . > $(POWER_FLAT_DIR)/netlist.f
	@echo "== power_flat: top workload on the RTL, for the window"
	$(call power_flat_sim,$(POWER_FLAT_DIR),rtl,rtl.f,$(POWER_FLAT_BENCH_TOP) --top power_flat_probe,$(POWER_FLAT_PLUSARGS))
	@grep -E '^(POWER WINDOW|BENCH|FIGURE)' $(POWER_FLAT_DIR)/rtl.log; cat $(POWER_FLAT_DIR)/rtl.runtime
	@test "$$(cat $(POWER_FLAT_DIR)/rtl.status)" = 0 && grep -qx 'BENCH PASS' $(POWER_FLAT_DIR)/rtl.log \
	    || { echo "power_flat: FAIL (the RTL run of the workload failed, $(POWER_FLAT_DIR)/rtl.log)"; exit 1; }
	@sed -n 's/^POWER WINDOW open \([0-9.]*\) ns$$/\1/p' $(POWER_FLAT_DIR)/rtl.log > $(POWER_FLAT_DIR)/window_ns.txt
	@test -s $(POWER_FLAT_DIR)/window_ns.txt || { echo "power_flat: FAIL (the RTL run opened no window)"; exit 1; }
	@echo "== power_flat: top workload on the netlists, activity from $$(cat $(POWER_FLAT_DIR)/window_ns.txt) ns"
	$(call power_flat_sim,$(POWER_FLAT_DIR),netlist,netlist.f,$(POWER_FLAT_BENCH_TOP) --top power_flat_probe,$(POWER_FLAT_PLUSARGS) \
	    --activity net_activity.saif --activity-scope $(POWER_FLAT_BENCH_TOP).dut \
	    --activity-from $$(awk '{ printf "%d", $$1 * 1000 + 0.5 }' window_ns.txt))
	@grep -E '^(POWER WINDOW|BENCH|FIGURE)' $(POWER_FLAT_DIR)/netlist.log; cat $(POWER_FLAT_DIR)/netlist.runtime
	@test "$$(cat $(POWER_FLAT_DIR)/netlist.status)" = 0 && grep -qx 'BENCH PASS' $(POWER_FLAT_DIR)/netlist.log \
	    || { echo "power_flat: FAIL (the netlist run of the workload failed, $(POWER_FLAT_DIR)/netlist.log)"; exit 1; }
	@grep -qx "POWER WINDOW open $$(cat $(POWER_FLAT_DIR)/window_ns.txt) ns" $(POWER_FLAT_DIR)/netlist.log \
	    || { echo "power_flat: FAIL (the netlist run opened its window at another time than the RTL)"; exit 1; }
	@test -s $(POWER_FLAT_DIR)/net_activity.saif || { echo "power_flat: FAIL (no activity written)"; exit 1; }
	$(call power_flat_tile_runs,$(POWER_FLAT_DIR),$(POWER_FLAT_TILE_NETLIST),power_flat)

# power run at placement
# The stage's netlist leaves out taps and fill, as the flow's final netlist does, and its parasitics are
# the router's estimate from where the cells stand, with the platform's layer values.
.PHONY: power-place-stage power-place-simulate
power-place-stage:
	STAGE_LIBS='$(TYPICAL_LIBS)' STAGE_DB=$(POWER_PLACE_DB) STAGE_RC=$(POWER_PLACE_RC) \
	    STAGE_NETLIST=$(POWER_PLACE_NETLIST) STAGE_SPEF=$(POWER_PLACE_SPEF) \
	    $(LAYPNR) -exit -no_init $(POWER_FLAT_SOURCES)/stage_parasitics.tcl > $(POWER_PLACE_DIR)/stage.log 2>&1 \
	    || { tail -5 $(POWER_PLACE_DIR)/stage.log; echo "power_place: FAIL (no netlist and parasitics of $(POWER_PLACE_DB))"; exit 1; }
	@test -s $(POWER_PLACE_NETLIST) && test -s $(POWER_PLACE_SPEF) \
	    || { echo "power_place: FAIL (no netlist and parasitics of $(POWER_PLACE_DB))"; exit 1; }

power-place-simulate:
	$(call power_flat_models,$(POWER_PLACE_DIR))
	$(call power_flat_tile_runs,$(POWER_PLACE_DIR),$(POWER_PLACE_NETLIST),power_place)
