# Savanna-NLM: synthesis, layout, hand-off views and sign-off of the tile and the top

include tools/tools.mk
include tools/nlm_top.mk
include $(sort $(wildcard tools/check_*.mk verify/*/rules.mk))
include tools/handoff.mk
include tools/bench_widths.mk
include tools/reset_sweep.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
CI_DIR := $(BUILD_DIR)/ci

.PHONY: all ci ci-function-tile ci-function-top ci-layout ci-early ci-early-tile ci-early-top signoff signoff-tile signoff-top checks views pictures

all: views

# CI: the sign-off's function checks at both levels, the tile's flow through global placement with
# its checks and the equivalence proof, then the early checks of constraints and taps at each level.
# The steps write to folders of their own, so make may run them side by side.
ci: ci-function-tile ci-function-top ci-layout ci-early

ci-function-tile:
	$(SIGNOFF) run signoff/nlm_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_tile.function

ci-function-top:
	$(SIGNOFF) run signoff/nlm_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_top.function

ci-layout: tile-ci

ci-early: ci-early-tile ci-early-top

ci-early-tile: tile-ci
	$(MAKE) tile-ci-def
	$(SIGNOFF) run signoff/nlm_tile.toml --early $(TILE_CI_DEF) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_tile.early

ci-early-top: top-ci-synth
	$(SIGNOFF) run signoff/nlm_top.toml --early $(TOP_CI)/$(TOP).v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_top.early

# Hand-off views of both levels
views: tile-views top-views

# Whole sign-off, one level at a time, tile first, then the top's views, the project's own checks and
# the hand-off package with its manifest. Each part runs even when an earlier one fails, and the target
# fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory top-views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-tile: tile-views
	$(SIGNOFF) run signoff/nlm_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/nlm_tile

# The feed points at the bump pads are committed beside the configuration; the built ones must equal them.
signoff-top: top-route
	cmp $(TOP_DIR)/final/$(TOP)_power.toml signoff/$(TOP)_power.toml || \
	    { echo "the feed points changed: copy $(TOP_DIR)/final/$(TOP)_power.toml to signoff/ and commit it"; exit 1; }
	$(SIGNOFF) run signoff/nlm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/nlm_top

# The project's own checks on the last build's final layouts, and the register port's timing on the RTL.
# Every check runs, and the target fails on any failure that signoff/pending does not waive. A row keyed
# "targets" waives the one target whose name begins its reason ("targets  tile leakage at TT: ..."), and
# a check that could not run is never waived (verify/pending/waiver.py).
# The other checks name no items, so a row waives one only if its name is the whole FAIL text: in practice never.
OWN_CHECKS := targets scan_shift four_state flat_timing views models reg_port_timing
checks:
	@mkdir -p $(BUILD_DIR)/checks
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check > $(BUILD_DIR)/checks/$$check.log 2>&1; result=$$?; \
	    $(PYTHON) $(PROJECT_ROOT)/verify/pending/waiver.py $$check $(BUILD_DIR)/checks/$$check.log \
	        $(PROJECT_ROOT)/signoff/pending --status $$result || status=1; \
	done; exit $$status

# Pictures of the final layouts for the run records and the README (written by flow/nlm_top/picture.tcl)
PICTURE_LEFS = $(ASAP7_TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(TILE_LEF)
pictures:
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(ASAP7_TECH_LEF) $(CELL_LEFS)' PICTURE_DEF=$(TILE_DIR)/final/$(TILE).def \
	    PICTURE_LAYERS='M2 M3 M4 M5' PICTURE_WIDTH=500 PICTURE_PNG=runs/images/nlm_tile.png \
	    openroad -gui -exit -no_init flow/nlm_top/picture.tcl > $(BUILD_DIR)/picture_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(TOP_DIR)/final/$(TOP).def \
	    PICTURE_WIDTH=900 PICTURE_PNG=runs/images/nlm_top.png \
	    openroad -gui -exit -no_init flow/nlm_top/picture.tcl > $(BUILD_DIR)/picture_top.log 2>&1
