# Timing ECO after detailed routing at each level, in laypnr (eco_stage.sh running flow/common/eco.tcl),
# and its case. Included at the end of tools.mk; tile-route and top-route call eco_stage between the
# flow's detailed routing and its fillers, so that the final DEF and GDS are the ECO's result.

ECO_SCRIPT = $(COMMON_FLOW)/eco.tcl
ECO_MODES := func shift
# ECO_EDITS = 0 times and reports without changing anything, so the closing check fails on any violation.
ECO_EDITS ?= 1
ECO_ROUNDS ?= 3
# margins in ps
# The tile's setup margin covers the flat timing of the top with its tiles, which read the tiles' worst
# paths 5.4 ps below the tile's own sign-off at release 1.0. Release 1.4 takes it from 12 to 8 ps, so that
# the threshold recovery takes back more SLVT from the two full distance stages (run record "Release 1.4").
ECO_SETUP_MARGIN ?= 0
TILE_ECO_SETUP_MARGIN ?= 8
# The top's setup margin covers the step from the ECO's extraction to sign-off's, which read the top's
# worst setup path (mono_tvalid into its port's tready register) 4.9 ps worse than the ECO did
# (+4.7 against -0.2 ps, run record "Release 1.7").
TOP_ECO_SETUP_MARGIN ?= 6
ECO_HOLD_MARGIN ?= 2
# The top's hold margin covers the step from the ECO's extraction to sign-off's, which read the top's
# worst hold paths (stream inputs at FF) 2.5 ps worse than the ECO did after the register-port change
# (+0.66 against +3.2 ps, run record "Release 1.2.1"), and 0.3 ps better in release 1.2.
TOP_ECO_HOLD_MARGIN ?= 6
# Threshold recovery after closing, in the function mode (1 on, 0 off), and the setup slack in ps that
# it keeps, or the setup margin if that is larger. Up to release 1.3 the tile kept 16 ps, 4 ps above the
# setup margin, for the step from the batches' timing to the last extraction (11.8 ps at one end after a
# recovery that kept 14 ps); the repair rounds close what is left. From release 1.4 it keeps the 8 ps of
# the setup margin. The top leaves it out: its own cells
# draw a fifth of its power and each of its extractions takes minutes.
ECO_RECOVER ?= 0
ECO_RECOVER_MODE := func
ECO_RECOVER_MARGIN ?= 0
TILE_ECO_RECOVER ?= 1
TILE_ECO_RECOVER_MARGIN ?= 8
# With 1, a build stops when violations remain after the ECO; by default it goes on to sign-off.
ECO_MUST_CLOSE ?= 0

# a flow setting of a level's config.mk, or the platform's default: file, variable, default
eco_setting = $(or $(shell sed -n 's/^export $(2) *?*= *//p' $(1)),$(3))

ECO_ENV = ECO_SCRIPT=$(ECO_SCRIPT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) ECO_MODES='$(ECO_MODES)' \
    ECO_EDITS=$(ECO_EDITS) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RECOVER=$(ECO_RECOVER) ECO_RECOVER_MODE=$(ECO_RECOVER_MODE) \
    ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) PLATFORM_DIR=$(ASAP7_DIR) \
    ECO_RULES=$(ASAP7_DIR)/rcx_patterns.rules

# settings of one level: constraints, slow libraries, fast libraries, the level's config.mk, its dont-use
# list and, where it has its own, its setup margin, its threshold recovery (on or off) and margin, and its
# hold margin
eco_level_env = $(ECO_ENV) ECO_SDC=$(1) ECO_SLOW_LIBS='$(2)' ECO_FAST_LIBS='$(3)' ECO_DONT_USE='$(5)' \
    $(if $(6),ECO_SETUP_MARGIN=$(6)) $(if $(7),ECO_RECOVER=$(7) ECO_RECOVER_MARGIN=$(8)) $(if $(9),ECO_HOLD_MARGIN=$(9)) \
    ECO_SIGNAL_LAYERS=$(call eco_setting,$(4),MIN_ROUTING_LAYER,M2)-$(call eco_setting,$(4),MAX_ROUTING_LAYER,M7) \
    ECO_CLOCK_LAYERS=$(call eco_setting,$(4),MIN_CLK_ROUTING_LAYER,M4)-$(call eco_setting,$(4),MAX_ROUTING_LAYER,M7)

# The stage: level folder, routed database, constraints, slow libraries, fast libraries, config.mk,
# dont-use list, setup margin (empty for ECO_SETUP_MARGIN), threshold recovery and its margin (empty for
# ECO_RECOVER and ECO_RECOVER_MARGIN), and hold margin (empty for ECO_HOLD_MARGIN).
# Every run starts from the router's own database, kept as eco/routed.odb, so the ECO gives the same
# result however often it runs. The routed database takes the ECO's result only when its content
# differs; with nothing to repair it goes back to the router's own, and the later stages stay as they are.
# result.sha holds the checksum of the routed database's content alone, with no path, so that a build
# folder that was copied or moved compares its own database, not the one at the old path.
define eco_stage
	@mkdir -p $(1)/eco
	@if [ ! -s $(1)/eco/routed.odb ] || ! sha256sum < $(2) | cmp -s - $(1)/eco/result.sha; then \
	    cp -p $(2) $(1)/eco/routed.odb; \
	fi
	@$(call eco_level_env,$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10),$(11)) $(TOOLS_DIR)/eco_stage.sh $(1)/eco/stage $(1)/eco/routed.odb; \
	status=$$?; \
	if [ $$status -gt 1 ] || { [ $$status = 1 ] && [ $(ECO_MUST_CLOSE) = 1 ]; }; then exit 1; fi; \
	if [ -s $(1)/eco/stage/eco.odb ]; then \
	    cmp -s $(1)/eco/stage/eco.odb $(2) || cp $(1)/eco/stage/eco.odb $(2); \
	    sha256sum < $(2) > $(1)/eco/result.sha; \
	else \
	    cmp -s $(1)/eco/routed.odb $(2) || cp $(1)/eco/routed.odb $(2); \
	    rm -f $(1)/eco/result.sha; \
	fi
endef

# case: violations planted in a copy of the tile's routed database (tests/cases/eco/plant.tcl), then
# the stage on it. It passes when the copy fails setup, hold and the slew or capacitance limits before
# the ECO and the closing check passes after it; with ECO_EDITS=0 it must fail.
ECO_CASE_DIR ?= $(BUILD_DIR)/eco_case
ECO_CASE_DB ?= $(TILE_RESULTS)/5_2_route.odb
ECO_CASE_PLANT ?= $(PROJECT_ROOT)/tests/cases/eco/plant.tcl
.PHONY: eco-case
eco-case:
	@test -s $(ECO_CASE_DB) || { echo "eco case: FAIL (no routed database $(ECO_CASE_DB))"; exit 1; }
	rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	$(call eco_level_env,$(TILE_SDC),$(SLOW_LIBS),$(FAST_LIBS),$(TILE_FLOW)/config.mk,$(LAYOUT_DONT_USE)) \
	    ECO_DB=$(ECO_CASE_DB) ECO_OUT=$(ECO_CASE_DIR)/planted.odb ECO_SPEF=$(ECO_CASE_DIR)/plant.spef \
	    ECO_DRC=$(ECO_CASE_DIR)/plant.drc /usr/bin/time -f 'plant %e s' -o $(ECO_CASE_DIR)/runtime.txt \
	    $(LAYPNR) -threads $(THREADS) -exit -no_init $(ECO_CASE_PLANT) > $(ECO_CASE_DIR)/plant.log 2>&1 \
	    || { tail -5 $(ECO_CASE_DIR)/plant.log; echo "eco case: FAIL (the plant did not run)"; exit 1; }
	@rm -f $(ECO_CASE_DIR)/plant.spef
	@grep '^plant:' $(ECO_CASE_DIR)/plant.log
	@start=$$(date +%s); \
	$(call eco_level_env,$(TILE_SDC),$(SLOW_LIBS),$(FAST_LIBS),$(TILE_FLOW)/config.mk,$(LAYOUT_DONT_USE)) \
	    $(TOOLS_DIR)/eco_stage.sh $(ECO_CASE_DIR)/stage $(ECO_CASE_DIR)/planted.odb; status=$$?; \
	echo "stage $$(( $$(date +%s) - start )) s" >> $(ECO_CASE_DIR)/runtime.txt; \
	before=$$(grep -h '^eco func: failing before:' $(ECO_CASE_DIR)/stage/func.rpt); echo "$$before"; \
	planted=1; for class in setup hold limits; do \
	    echo "$$before" | grep -Eq "$$class [1-9]" || { echo "eco case: the plant left no $$class violation"; planted=0; }; \
	done; \
	if [ $$status = 0 ] && [ $$planted = 1 ]; then echo "eco case: pass"; else echo "eco case: FAIL"; exit 1; fi
