# Simulations of the flat power run in poppy: the top's workload on the final netlists, and the tile's
# own bench on the tile's netlist. Included after tools.mk and nlm_top.mk; verify/power_flat/rules.mk
# sets the inputs and runs the rest.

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

# one run: name, file list, bench module, options; writes NAME.log and NAME.status
define power_flat_sim
	cd $(POWER_FLAT_DIR) && /usr/bin/time -f '%e s %M kB' -o $(1).runtime timeout $(POWER_FLAT_SIM_TIMEOUT) \
	    $(POWER_FLAT_POPPY) -f $(2) --top $(3) $(4) > $(1).log 2>&1; echo $$? > $(1).status
endef

# The RTL run finds the window of the steady workload (the probe prints it), and the netlist run writes
# the nets' activity from that time on. Both must pass the bench, and both must open the window at the
# same time. The tile bench does the same, its window opening at the FIGURE that POWER_FLAT_TILE_WINDOW
# names, or at the start where that is empty.
# The kit models one threshold voltage; the netlists use three, whose cells share function and pins, so
# run-time copies carry the other two suffixes.
.PHONY: power-flat-simulate
power-flat-simulate:
	@mkdir -p $(POWER_FLAT_DIR)/models && for model in $(POWER_FLAT_KIT_MODELS); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(POWER_FLAT_DIR)/models/$$name.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(POWER_FLAT_DIR)/models/$${name}_L.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(POWER_FLAT_DIR)/models/$${name}_SL.v; \
	done
	@{ echo $(POWER_FLAT_KIT_MODELS) $(TOP_RTL) $(TILE_RTL) $(POWER_FLAT_BENCH_FILES) $(POWER_FLAT_PROBE); } \
	    | tr ' ' '\n' | grep . | awk '!seen[$$0]++' > $(POWER_FLAT_DIR)/rtl.f
	@{ ls $(POWER_FLAT_DIR)/models/*.v; echo $(POWER_FLAT_TILE_NETLIST) $(POWER_FLAT_TOP_NETLIST) \
	    $(POWER_FLAT_BENCH_FILES) $(POWER_FLAT_PROBE); } | tr ' ' '\n' | grep . > $(POWER_FLAT_DIR)/netlist.f
	@{ ls $(POWER_FLAT_DIR)/models/*.v; echo $(POWER_FLAT_TILE_NETLIST) $(POWER_FLAT_TILE_BENCH_FILES); } \
	    | tr ' ' '\n' | grep . > $(POWER_FLAT_DIR)/tile_bench.f
	@{ echo $(TILE_RTL) $(POWER_FLAT_TILE_BENCH_FILES); } | tr ' ' '\n' | grep . > $(POWER_FLAT_DIR)/tile_rtl.f
	@echo "== power_flat: top workload on the RTL, for the window"
	$(call power_flat_sim,rtl,rtl.f,$(POWER_FLAT_BENCH_TOP) --top power_flat_probe,$(POWER_FLAT_PLUSARGS))
	@grep -E '^(POWER WINDOW|BENCH|FIGURE)' $(POWER_FLAT_DIR)/rtl.log; cat $(POWER_FLAT_DIR)/rtl.runtime
	@test "$$(cat $(POWER_FLAT_DIR)/rtl.status)" = 0 && grep -qx 'BENCH PASS' $(POWER_FLAT_DIR)/rtl.log \
	    || { echo "power_flat: FAIL (the RTL run of the workload failed, $(POWER_FLAT_DIR)/rtl.log)"; exit 1; }
	@sed -n 's/^POWER WINDOW open \([0-9.]*\) ns$$/\1/p' $(POWER_FLAT_DIR)/rtl.log > $(POWER_FLAT_DIR)/window_ns.txt
	@test -s $(POWER_FLAT_DIR)/window_ns.txt || { echo "power_flat: FAIL (the RTL run opened no window)"; exit 1; }
	@echo "== power_flat: top workload on the netlists, activity from $$(cat $(POWER_FLAT_DIR)/window_ns.txt) ns"
	$(call power_flat_sim,netlist,netlist.f,$(POWER_FLAT_BENCH_TOP) --top power_flat_probe,$(POWER_FLAT_PLUSARGS) \
	    --activity net_activity.saif --activity-scope $(POWER_FLAT_BENCH_TOP).dut \
	    --activity-from $$(awk '{ printf "%d", $$1 * 1000 + 0.5 }' window_ns.txt))
	@grep -E '^(POWER WINDOW|BENCH|FIGURE)' $(POWER_FLAT_DIR)/netlist.log; cat $(POWER_FLAT_DIR)/netlist.runtime
	@test "$$(cat $(POWER_FLAT_DIR)/netlist.status)" = 0 && grep -qx 'BENCH PASS' $(POWER_FLAT_DIR)/netlist.log \
	    || { echo "power_flat: FAIL (the netlist run of the workload failed, $(POWER_FLAT_DIR)/netlist.log)"; exit 1; }
	@grep -qx "POWER WINDOW open $$(cat $(POWER_FLAT_DIR)/window_ns.txt) ns" $(POWER_FLAT_DIR)/netlist.log \
	    || { echo "power_flat: FAIL (the netlist run opened its window at another time than the RTL)"; exit 1; }
	@test -s $(POWER_FLAT_DIR)/net_activity.saif || { echo "power_flat: FAIL (no activity written)"; exit 1; }
	@echo "== power_flat: tile bench on the tile RTL, for its window"
	$(call power_flat_sim,tile_rtl,tile_rtl.f,$(POWER_FLAT_TILE_BENCH_TOP),$(POWER_FLAT_TILE_PLUSARGS))
	@grep -E '^(test|BENCH|FIGURE)' $(POWER_FLAT_DIR)/tile_rtl.log; cat $(POWER_FLAT_DIR)/tile_rtl.runtime
	@test "$$(cat $(POWER_FLAT_DIR)/tile_rtl.status)" = 0 && grep -qx 'BENCH PASS' $(POWER_FLAT_DIR)/tile_rtl.log \
	    || { echo "power_flat: FAIL (the RTL run of the tile bench failed, $(POWER_FLAT_DIR)/tile_rtl.log)"; exit 1; }
	@if [ -n "$(POWER_FLAT_TILE_WINDOW)" ]; then \
	    sed -n 's/^FIGURE $(POWER_FLAT_TILE_WINDOW) \([0-9.]*\)$$/\1/p' $(POWER_FLAT_DIR)/tile_rtl.log > $(POWER_FLAT_DIR)/tile_window_ns.txt; \
	    test "$$(wc -l < $(POWER_FLAT_DIR)/tile_window_ns.txt)" = 1 \
	        || { echo "power_flat: FAIL (the tile bench printed no single FIGURE $(POWER_FLAT_TILE_WINDOW))"; exit 1; }; \
	else echo 0 > $(POWER_FLAT_DIR)/tile_window_ns.txt; fi
	@echo "== power_flat: tile bench on the tile netlist, activity from $$(cat $(POWER_FLAT_DIR)/tile_window_ns.txt) ns"
	$(call power_flat_sim,tile_bench,tile_bench.f,$(POWER_FLAT_TILE_BENCH_TOP),$(POWER_FLAT_TILE_PLUSARGS) \
	    --activity tile_bench_activity.saif --activity-scope $(POWER_FLAT_TILE_BENCH_TOP).dut \
	    --activity-from $$(awk '{ printf "%d", $$1 * 1000 + 0.5 }' tile_window_ns.txt))
	@grep -E '^(test|BENCH|FIGURE)' $(POWER_FLAT_DIR)/tile_bench.log; cat $(POWER_FLAT_DIR)/tile_bench.runtime
	@test "$$(cat $(POWER_FLAT_DIR)/tile_bench.status)" = 0 && grep -qx 'BENCH PASS' $(POWER_FLAT_DIR)/tile_bench.log \
	    || { echo "power_flat: FAIL (the tile bench run failed, $(POWER_FLAT_DIR)/tile_bench.log)"; exit 1; }
	@test -z "$(POWER_FLAT_TILE_WINDOW)" \
	    || grep -qxF "FIGURE $(POWER_FLAT_TILE_WINDOW) $$(cat $(POWER_FLAT_DIR)/tile_window_ns.txt)" $(POWER_FLAT_DIR)/tile_bench.log \
	    || { echo "power_flat: FAIL (the tile netlist run opened its window at another time than the RTL)"; exit 1; }
	@test -s $(POWER_FLAT_DIR)/tile_bench_activity.saif || { echo "power_flat: FAIL (no tile bench activity written)"; exit 1; }
