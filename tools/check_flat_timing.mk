# Flat timing of the top with every tile from its own routed netlist and parasitics, in laypnr's timer,
# one session for each mode and corner. Included after tools.mk and nlm_top.mk.
# FLAT_TIMING_CASE names a bad input of tests/cases/flat_timing, which each session sources.

FLAT_TIMING_CASE ?=
FLAT_TIMING_SOURCES := $(PROJECT_ROOT)/verify/flat_timing
FLAT_TIMING_DIR := $(BUILD_DIR)/checks/flat_timing/$(if $(FLAT_TIMING_CASE),$(basename $(notdir $(FLAT_TIMING_CASE))),final)
FLAT_TIMING_SDC ?= $(TOP_SDC)
FLAT_TIMING_PATHS ?= 10
FLAT_TIMING_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_TIMING_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
FLAT_TIMING_TOP_SPEF := $(TOP_RESULTS)/6_final.spef
FLAT_TIMING_TILE_NETLIST := $(TILE_RESULTS)/6_final.v

# Every tile instance reads the tile's own extraction, under its instance path.
FLAT_TIMING_TILE_SPEFS := $(foreach tile,$(FLAT_TIMING_TILES),$(tile) $(TILE_RESULTS)/6_final.spef)

FLAT_TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF

# The sessions read no LEF, so laypnr links both netlists from Liberty alone, for timing only, and keeps
# one module nlm_tile for the eight instances. With the LEFs read the slacks were the same.

.PHONY: check-flat_timing
check-flat_timing:
	@test -n "$(LAYPNR)" || { echo "flat_timing: FAIL (laypnr not found)"; exit 1; }
	@test -z "$(FLAT_TIMING_CASE)" || test -f "$(FLAT_TIMING_CASE)" || { echo "flat_timing: FAIL (no case $(FLAT_TIMING_CASE))"; exit 1; }
	@for file in $(FLAT_TIMING_TOP_NETLIST) $(FLAT_TIMING_TOP_SPEF) $(FLAT_TIMING_TILE_NETLIST) $(FLAT_TIMING_SDC); do \
	    test -s $$file || { echo "flat_timing: FAIL (no $$file)"; exit 1; }; \
	done
	rm -rf $(FLAT_TIMING_DIR) && mkdir -p $(FLAT_TIMING_DIR)
	@for session in $(FLAT_TIMING_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    case $$corner in SS) libs='$(SLOW_LIBS) $(RAM_LIB)';; FF) libs='$(FAST_LIBS) $(RAM_LIB)';; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_THREADS=$(THREADS) \
	    FLAT_TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TIMING_TOP_SPEF) \
	    FLAT_TILE_NETLIST=$(FLAT_TIMING_TILE_NETLIST) FLAT_TILE_SPEFS='$(FLAT_TIMING_TILE_SPEFS)' \
	    FLAT_SDC=$(abspath $(FLAT_TIMING_SDC)) FLAT_TILE_RTL=$(PROJECT_ROOT)/rtl/tile FLAT_OUT=$(FLAT_TIMING_DIR) \
	    FLAT_PATHS=$(FLAT_TIMING_PATHS) FLAT_CASE=$(if $(FLAT_TIMING_CASE),$(abspath $(FLAT_TIMING_CASE))) \
	    /usr/bin/time -f "$$session %e s %M kB" -a -o $(FLAT_TIMING_DIR)/runtime.txt \
	    $(LAYPNR) -exit -no_init $(FLAT_TIMING_SOURCES)/flat_timing.tcl > $(FLAT_TIMING_DIR)/$$session.log 2>&1; \
	    tail -1 $(FLAT_TIMING_DIR)/$$session.log; \
	done
	@$(PYTHON) $(FLAT_TIMING_SOURCES)/summary.py --dir $(FLAT_TIMING_DIR) --tiles $(words $(FLAT_TIMING_TILES)) \
	    --sessions $(FLAT_TIMING_SESSIONS)
