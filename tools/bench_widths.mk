# The top testbench's reset and realign runs in poppy at each window width, on copies whose default of WINDOW_COLUMNS is changed

POPPY ?= poppy
BENCH_WIDTHS ?= 5 7 9
BENCH_WIDTHS_RUNS ?= resets realign
BENCH_WIDTHS_PLUSARGS_resets ?= +test=resets +seed=8 +period_ns=0.833
BENCH_WIDTHS_PLUSARGS_realign ?= +test=realign +seed=11 +stripe=16 +period_ns=0.833
BENCH_WIDTHS_THREADS ?= 2
BENCH_WIDTHS_TIMEOUT ?= 900
BENCH_WIDTHS_DIR := $(BUILD_DIR)/bench_widths
# The RTL's clock gates run on the kit's own model of the gate cell.
BENCH_WIDTHS_CELL_MODEL := $(firstword $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))
bench_widths_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(PROJECT_ROOT)/design.json')); print($(1))")
BENCH_WIDTHS_TOP := $(call bench_widths_design,design['bench']['top'])
BENCH_WIDTHS_FILES := $(call bench_widths_design,' '.join(design['bench']['files'] + design['files']))

# The bench cannot override the parameter, so W is set at its default in the top, the tile and the
# bench's package, and must be found exactly once in each.
BENCH_WIDTHS_DEFAULTS := rtl/top/nlm_top.sv rtl/tile/nlm_tile.sv tb/top/nlm_top_bench_pkg.sv
BENCH_WIDTHS_PATTERN := ^( *(parameter|localparam) int( unsigned)? WINDOW_COLUMNS = )[0-9]+
BENCH_WIDTHS_TARGETS := $(addprefix bench-width-,$(BENCH_WIDTHS))

.PHONY: bench-widths $(BENCH_WIDTHS_TARGETS)
bench-widths: $(BENCH_WIDTHS_TARGETS)
	@echo "bench-widths: pass (W = $(BENCH_WIDTHS))"

$(BENCH_WIDTHS_TARGETS): bench-width-%:
	@test -n "$(BENCH_WIDTHS_CELL_MODEL)" || { echo "bench-width-$*: FAIL (no cell model in $(ASAP7_DIR)/verilog/stdcell)"; exit 1; }
	@test -n "$(BENCH_WIDTHS_TOP)" && test -n "$(BENCH_WIDTHS_FILES)" || { echo "bench-width-$*: FAIL (no bench in design.json)"; exit 1; }
	@out=$(BENCH_WIDTHS_DIR)/W$*; rm -rf $$out && mkdir -p $$out/src; \
	for file in $(BENCH_WIDTHS_FILES); do \
	    mkdir -p $$out/src/$$(dirname $$file) && cp $(PROJECT_ROOT)/$$file $$out/src/$$file \
	        || { echo "bench-width-$*: FAIL (cannot copy $$file)"; exit 1; }; \
	done; \
	for file in $(BENCH_WIDTHS_DEFAULTS); do \
	    count=$$(grep -cE '$(BENCH_WIDTHS_PATTERN)' $$out/src/$$file); \
	    test "$$count" = 1 || { echo "bench-width-$*: FAIL ($$file has $$count defaults of WINDOW_COLUMNS, not one)"; exit 1; }; \
	    sed -E -i 's/$(BENCH_WIDTHS_PATTERN)/\1$*/' $$out/src/$$file; \
	    test "$$(grep -E '$(BENCH_WIDTHS_PATTERN)' $$out/src/$$file | grep -cE '= $*;?$$')" = 1 \
	        || { echo "bench-width-$*: FAIL (WINDOW_COLUMNS not set to $* in $$file)"; exit 1; }; \
	done; \
	{ for file in $(BENCH_WIDTHS_FILES); do echo $$out/src/$$file; done; echo $(BENCH_WIDTHS_CELL_MODEL); } > $$out/files.f
	-@$(foreach run,$(BENCH_WIDTHS_RUNS),echo "== bench-width-$*: $(BENCH_WIDTHS_TOP) $(BENCH_WIDTHS_PLUSARGS_$(run)) at W = $*"; \
	    cd $(BENCH_WIDTHS_DIR)/W$* && /usr/bin/time -f 'runtime %e s, %M kB' -o $(run).runtime timeout $(BENCH_WIDTHS_TIMEOUT) \
	    $(POPPY) sim -f files.f --top $(BENCH_WIDTHS_TOP) --seed 1 --threads $(BENCH_WIDTHS_THREADS) \
	    --build-threads $(BENCH_WIDTHS_THREADS) $(BENCH_WIDTHS_PLUSARGS_$(run)) > $(run).log 2> $(run).err; echo $$? > $(run).status;)
	@cd $(BENCH_WIDTHS_DIR)/W$* && failed=""; \
	for run in $(BENCH_WIDTHS_RUNS); do \
	    echo "-- $$run"; grep -E '^(ERROR|BENCH)|rst_n falls|; FAIL$$' $$run.log | head -40; cat $$run.runtime 2>/dev/null; \
	    status=$$(cat $$run.status); last=$$(grep -v '^ *$$' $$run.log | tail -1); \
	    if [ "$$status" != 0 ] || grep -q '^BENCH FAIL' $$run.log || [ "$$last" != "BENCH PASS" ]; then \
	        tail -5 $$run.err; failed="$$failed $$run (exit $$status)"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-width-$*: FAIL (no BENCH PASS from:$$failed, see $(BENCH_WIDTHS_DIR)/W$*/<run>.log)"; exit 1; fi; \
	echo "bench-width-$*: pass"
