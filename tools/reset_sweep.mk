# Long sweep of rst_n at random points of random traffic: the top testbench's reset run in poppy at several seeds

POPPY ?= poppy
RESET_SWEEP_SEEDS ?= 101 102 103 104 105 106
RESET_SWEEP_DRAWS ?= 40
RESET_SWEEP_THREADS ?= 2
RESET_SWEEP_TIMEOUT ?= 3600
RESET_SWEEP_PLUSARGS ?= +test=resets +period_ns=0.833
RESET_SWEEP_DIR := $(BUILD_DIR)/reset_sweep
# The RTL's clock gates run on the kit's own model of the gate cell.
RESET_SWEEP_CELL_MODEL := $(firstword $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))
reset_sweep_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(PROJECT_ROOT)/design.json')); print($(1))")
RESET_SWEEP_TOP := $(call reset_sweep_design,design['bench']['top'])
RESET_SWEEP_FILES := $(call reset_sweep_design,' '.join(design['bench']['files'] + design['files']))
RESET_SWEEP_TARGETS := $(addprefix reset-sweep-,$(RESET_SWEEP_SEEDS))

.PHONY: reset-sweep $(RESET_SWEEP_TARGETS)

# The seeds run side by side, each one's output kept together.
RESET_SWEEP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

reset-sweep:
	@status=0; \
	$(MAKE) --no-print-directory -f $(RESET_SWEEP_MAKEFILE) -k -O -j $(words $(RESET_SWEEP_SEEDS)) \
	    $(RESET_SWEEP_TARGETS) || status=1; \
	cat $(addsuffix /draws.txt,$(addprefix $(RESET_SWEEP_DIR)/seed,$(RESET_SWEEP_SEEDS))) 2>/dev/null | \
	awk -v seeds=$(words $(RESET_SWEEP_SEEDS)) \
	    '/^reset draws: [0-9]+ judged, [0-9]+ failed$$/ { judged += $$3; failed += $$5; counts++; next } \
	     { unread++ } \
	     END { printf "reset-sweep: %d draws judged, %d failed, counts from %d of %d seeds\n", judged, failed, counts, seeds; \
	           if (unread > 0) printf "reset-sweep: %d lines of draws.txt not read\n", unread; \
	           if (judged == 0 || failed > 0 || unread > 0 || counts != seeds) exit 1 }' || status=1; \
	if [ $$status != 0 ]; then echo "reset-sweep: FAIL (seeds $(RESET_SWEEP_SEEDS), $(RESET_SWEEP_DRAWS) draws each)"; exit 1; fi; \
	echo "reset-sweep: pass (seeds $(RESET_SWEEP_SEEDS), $(RESET_SWEEP_DRAWS) draws each)"

$(RESET_SWEEP_TARGETS): reset-sweep-%:
	@test -n "$(RESET_SWEEP_CELL_MODEL)" || { echo "reset-sweep-$*: FAIL (no cell model in $(ASAP7_DIR)/verilog/stdcell)"; exit 1; }
	@test -n "$(RESET_SWEEP_TOP)" && test -n "$(RESET_SWEEP_FILES)" || { echo "reset-sweep-$*: FAIL (no bench in design.json)"; exit 1; }
	@out=$(RESET_SWEEP_DIR)/seed$*; rm -rf $$out && mkdir -p $$out; \
	{ for file in $(RESET_SWEEP_FILES); do echo $(PROJECT_ROOT)/$$file; done; echo $(RESET_SWEEP_CELL_MODEL); } > $$out/files.f
	@echo "== reset-sweep-$*: $(RESET_SWEEP_TOP) $(RESET_SWEEP_PLUSARGS) +seed=$* +reset_draws=$(RESET_SWEEP_DRAWS)"
	-@cd $(RESET_SWEEP_DIR)/seed$* && /usr/bin/time -f 'runtime %e s, %M kB' -o runtime.txt timeout $(RESET_SWEEP_TIMEOUT) \
	    $(POPPY) sim -f files.f --top $(RESET_SWEEP_TOP) --seed 1 --threads $(RESET_SWEEP_THREADS) \
	    --build-threads $(RESET_SWEEP_THREADS) $(RESET_SWEEP_PLUSARGS) +seed=$* +reset_draws=$(RESET_SWEEP_DRAWS) \
	    > simulation.log 2> simulator.err; echo $$? > status
	@cd $(RESET_SWEEP_DIR)/seed$* && grep -E '^(reset draw|rst_n with the disparity|ERROR|BENCH)' simulation.log; \
	    grep '^reset draws:' simulation.log > draws.txt; cat runtime.txt 2>/dev/null; \
	    status=$$(cat status); last=$$(grep -v '^ *$$' simulation.log | tail -1); \
	    if [ "$$status" != 0 ]; then cat simulator.err; echo "reset-sweep-$*: FAIL (the simulator exited $$status, see $(RESET_SWEEP_DIR)/seed$*/simulation.log)"; exit 1; fi; \
	    if grep -q '^BENCH FAIL' simulation.log || [ "$$last" != "BENCH PASS" ]; then \
	        echo "reset-sweep-$*: FAIL (the run does not end with BENCH PASS, see $(RESET_SWEEP_DIR)/seed$*/simulation.log)"; exit 1; fi; \
	    echo "reset-sweep-$*: pass"
