# Flat timing of the top with every tile from its own routed netlist and parasitics, in laypnr's timer,
# one session for each mode, corner and extraction. Included after tools.mk and nlm_top.mk.
# FLAT_TIMING_CASE names a bad input of tests/cases/flat_timing, which each session sources.

FLAT_TIMING_CASE ?=
FLAT_TIMING_SOURCES := $(PROJECT_ROOT)/verify/flat_timing
FLAT_TIMING_DIR := $(BUILD_DIR)/checks/flat_timing/$(if $(FLAT_TIMING_CASE),$(basename $(notdir $(FLAT_TIMING_CASE))),final)
FLAT_TIMING_REPORT := $(FLAT_TIMING_DIR)/nlm_top_flat_timing.rpt
FLAT_TIMING_SDC ?= $(TOP_SDC)
FLAT_TIMING_PATHS ?= 10
FLAT_TIMING_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# Sign-off's extraction, one SPEF a corner, goes with the netlist that sign-off exported from the same
# layout. The flow's own extraction is timed beside it for comparison.
FLAT_TIMING_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
FLAT_TIMING_SIGNOFF_TOP := $(FLAT_TIMING_SIGNOFF_DIR)/$(TOP)
FLAT_TIMING_SIGNOFF_TILE := $(FLAT_TIMING_SIGNOFF_DIR)/$(TILE)
FLAT_TIMING_TILE_VIEWS := $(TILE_VIEWS_DIR)

# Sessions are MODE_CORNER on sign-off's extraction and MODE_CORNER_flow on the flow's.
FLAT_TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF func_SS_flow func_FF_flow
FLAT_TIMING_CORNERS := $(sort $(foreach session,$(FLAT_TIMING_SESSIONS),$(word 2,$(subst _, ,$(session)))))
FLAT_TIMING_INPUTS := $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.v \
    $(TILE_RESULTS)/6_final.spef $(FLAT_TIMING_SIGNOFF_TOP)/layout/final.v $(FLAT_TIMING_SIGNOFF_TILE)/layout/final.v \
    $(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_SIGNOFF_TOP)/parasitics/$(corner).spef \
        $(FLAT_TIMING_SIGNOFF_TILE)/parasitics/$(corner).spef $(FLAT_TIMING_TILE_VIEWS)/$(TILE)_func_$(corner).lib) \
    $(FLAT_TIMING_SDC)

# The sessions read no LEF, so laypnr links both netlists from Liberty alone, for timing only, and keeps
# one module nlm_tile for the eight instances. With the LEFs read the slacks were the same.
# laypnr's timer counts a gate's inputs that carry one signal as switching together (set_joint_inputs 1,
# its default), which sign-off's timer does not. The sessions keep it, since it lowers setup and hold
# alike; with it off the tiles' worst setup at SS was 4.9 ps better (own checks README, flat_timing).

.PHONY: check-flat_timing
check-flat_timing:
	@test -n "$(LAYPNR)" || { echo "flat_timing: FAIL (laypnr not found)"; exit 1; }
	@test -z "$(FLAT_TIMING_CASE)" || test -f "$(FLAT_TIMING_CASE)" || { echo "flat_timing: FAIL (no case $(FLAT_TIMING_CASE))"; exit 1; }
	@for file in $(FLAT_TIMING_INPUTS); do \
	    test -s $$file || { echo "flat_timing: FAIL (no $$file)"; exit 1; }; \
	done
	rm -rf $(FLAT_TIMING_DIR) && mkdir -p $(FLAT_TIMING_DIR)
	@for session in $(FLAT_TIMING_SESSIONS); do \
	    mode=$$(echo $$session | cut -d_ -f1); corner=$$(echo $$session | cut -d_ -f2); \
	    extraction=$$(echo $$session | cut -d_ -f3); extraction=$${extraction:-signoff}; \
	    case $$corner in SS) libs='$(SLOW_LIBS) $(RAM_LIB)';; FF) libs='$(FAST_LIBS) $(RAM_LIB)';; esac; \
	    case $$extraction in \
	        signoff) top_netlist=$(FLAT_TIMING_SIGNOFF_TOP)/layout/final.v; top_spef=$(FLAT_TIMING_SIGNOFF_TOP)/parasitics/$$corner.spef; \
	            tile_netlist=$(FLAT_TIMING_SIGNOFF_TILE)/layout/final.v; tile_spef=$(FLAT_TIMING_SIGNOFF_TILE)/parasitics/$$corner.spef;; \
	        flow) top_netlist=$(TOP_RESULTS)/6_final.v; top_spef=$(TOP_RESULTS)/6_final.spef; \
	            tile_netlist=$(TILE_RESULTS)/6_final.v; tile_spef=$(TILE_RESULTS)/6_final.spef;; \
	    esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_EXTRACTION=$$extraction FLAT_LIBS="$$libs" FLAT_THREADS=$(THREADS) \
	    FLAT_TOP_NETLIST=$$top_netlist FLAT_TOP_SPEF=$$top_spef FLAT_TILE_NETLIST=$$tile_netlist \
	    FLAT_TILE_SPEFS="$(foreach tile,$(FLAT_TIMING_TILES),$(tile) $$tile_spef)" \
	    FLAT_TILE_VIEW=$(FLAT_TIMING_TILE_VIEWS)/$(TILE)_func_$$corner.lib \
	    FLAT_SDC=$(abspath $(FLAT_TIMING_SDC)) FLAT_TILE_RTL=$(PROJECT_ROOT)/rtl/tile FLAT_OUT=$(FLAT_TIMING_DIR) \
	    FLAT_PATHS=$(FLAT_TIMING_PATHS) FLAT_CASE=$(if $(FLAT_TIMING_CASE),$(abspath $(FLAT_TIMING_CASE))) \
	    /usr/bin/time -f "$$session %e s %M kB" -a -o $(FLAT_TIMING_DIR)/runtime.txt \
	    $(LAYPNR) -exit -no_init $(FLAT_TIMING_SOURCES)/flat_timing.tcl > $(FLAT_TIMING_DIR)/$$session.log 2>&1; \
	    tail -1 $(FLAT_TIMING_DIR)/$$session.log; \
	done
	@$(PYTHON) $(FLAT_TIMING_SOURCES)/summary.py --dir $(FLAT_TIMING_DIR) --tiles $(words $(FLAT_TIMING_TILES)) \
	    --sessions $(FLAT_TIMING_SESSIONS) --report $(FLAT_TIMING_REPORT) --build $(BUILD_DIR)
