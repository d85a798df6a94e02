# Savanna-NLM: synthesis, layout, hand-off views and sign-off of the tile and the top

include tools/tools.mk
include tools/nlm_top.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR := $(BUILD_DIR)/ci

.PHONY: all ci ci-function ci-layout ci-early signoff signoff-tile signoff-top views

all: views

# CI: the sign-off's function checks at both levels, the tile's flow through global placement with
# its checks and the equivalence proof, then the early checks of constraints and taps at each level.
ci: ci-function ci-layout ci-early

ci-function:
	$(SIGNOFF) run signoff/nlm_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_tile.function
	$(SIGNOFF) run signoff/nlm_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_top.function

ci-layout: tile-ci

ci-early: tile-ci top-synth
	DEF_DB=$(TILE_RESULTS)/3_3_place_gp.odb DEF_OUT=$(CI_DIR)/nlm_tile_global_place.def \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(CI_DIR)/write_def.log 2>&1
	$(SIGNOFF) run signoff/nlm_tile.toml --early $(CI_DIR)/nlm_tile_global_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_tile.early
	$(SIGNOFF) run signoff/nlm_top.toml --early $(TOP_SYNTH)/$(TOP).v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/nlm_top.early

# Hand-off views of both levels
views: tile-views top-route

# Whole sign-off, one level at a time, tile first
signoff: signoff-tile signoff-top

signoff-tile: tile-views
	$(SIGNOFF) run signoff/nlm_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/nlm_tile

signoff-top: top-route
	$(SIGNOFF) run signoff/nlm_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/nlm_top
