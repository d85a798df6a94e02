# Timing models against their netlists: each level's model and final netlist from the hand-off package, timed
# in laypnr's timer on the package's parasitics under the same boundary constraints, in both modes at SS and
# FF, one session each. Included after tools.mk and nlm_top.mk; handoff.mk gives the package.
# MODELS_CASE names a bad input of tests/cases/models, which edits run-time copies of the models.

MODELS_CASE ?=
MODELS_SOURCES := $(PROJECT_ROOT)/verify/models
MODELS_DIR := $(BUILD_DIR)/checks/models/$(if $(MODELS_CASE),case_$(basename $(notdir $(MODELS_CASE))),final)
MODELS_PACKAGE ?= $(BUILD_DIR)/handoff
MODELS_LEVELS := $(TILE) $(TOP)
MODELS_MODES := func shift
MODELS_CORNERS := SS FF
MODELS_TIMEOUT ?= 600
MODELS_RAM_LIB := $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# The package must be in place first; a missing file fails the check before any session starts.
MODELS_INPUTS := $(foreach level,$(MODELS_LEVELS),$(MODELS_PACKAGE)/$(level)/$(level).v $(MODELS_PACKAGE)/$(level)/$(level).spef \
    $(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(MODELS_PACKAGE)/$(level)/$(level)_$(mode)_$(corner).lib))) \
    $(TILE_SDC) $(TOP_SDC) $(MODELS_RAM_LIB)

# one session: kind, level, mode, corner, libraries, netlist, output stem
define models_session
	MODELS_KIND=$(1) MODELS_DESIGN=$(2) MODELS_MODE=$(3) MODELS_CORNER=$(4) MODELS_LIBS="$(5)" MODELS_NETLIST=$(6) \
	    MODELS_SPEF=$(MODELS_PACKAGE)/$(2)/$(2).spef MODELS_SDC=$(if $(filter resolve,$(1)),$(PROJECT_ROOT)/constraints/$(2).sdc,$(MODELS_DIR)/$(2)_$(3).sdc) \
	    MODELS_OUT=$(MODELS_DIR)/$(7).tsv MODELS_THREADS=$(THREADS) \
	    timeout $(MODELS_TIMEOUT) $(LAYPNR) -exit -no_init $(MODELS_SOURCES)/time_ports.tcl > $(MODELS_DIR)/$(7).log 2>&1; \
	    echo $$? > $(MODELS_DIR)/$(7).status
endef

.PHONY: check-models check-models-case
check-models:
	@test -n "$(LAYPNR)" || { echo "models: FAIL (laypnr not found)"; exit 1; }
	@test -z "$(MODELS_CASE)" || test -f "$(MODELS_CASE)" || { echo "models: FAIL (no case $(MODELS_CASE))"; exit 1; }
	rm -rf $(MODELS_DIR) && mkdir -p $(MODELS_DIR)/models
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-package > $(MODELS_DIR)/package.log 2>&1 \
	    || { tail -3 $(MODELS_DIR)/package.log; echo "models: FAIL (no package in $(MODELS_PACKAGE), see $(MODELS_DIR)/package.log)"; exit 1; }
	@for file in $(MODELS_INPUTS); do test -s $$file || { echo "models: FAIL (no $$file)"; exit 1; }; done
	@for level in $(MODELS_LEVELS); do \
	    $(PYTHON) $(MODELS_SOURCES)/wrapper.py --netlist $(MODELS_PACKAGE)/$$level/$$level.v --design $$level \
	        > $(MODELS_DIR)/$${level}_model.v || { echo "models: FAIL (no wrapper for $$level)"; exit 1; }; \
	    cp $(MODELS_PACKAGE)/$$level/$${level}_*_*.lib $(MODELS_DIR)/models/; \
	done
	$(if $(MODELS_CASE),$(PYTHON) $(MODELS_SOURCES)/break_model.py --case $(abspath $(MODELS_CASE)) --models $(MODELS_DIR)/models \
	    || { echo "models: FAIL (case $(MODELS_CASE) could not be applied)"; exit 1; })
	@for level in $(MODELS_LEVELS); do for mode in $(MODELS_MODES); do \
	    tile_lib=$$([ $$level = $(TOP) ] && echo "$(MODELS_RAM_LIB) $(MODELS_PACKAGE)/$(TILE)/$(TILE)_$${mode}_SS.lib"); \
	    $(call models_session,resolve,$${level},$${mode},SS,$(SLOW_LIBS) $$tile_lib,$(MODELS_PACKAGE)/$${level}/$${level}.v,$${level}_$${mode}_resolve); \
	    if [ "$$(cat $(MODELS_DIR)/$${level}_$${mode}_resolve.status)" = 0 ]; then \
	        mv $(MODELS_DIR)/$${level}_$${mode}_resolve.tsv.sdc $(MODELS_DIR)/$${level}_$$mode.sdc; \
	    else \
	        echo "models: FAIL (the boundary constraints of $$level in $$mode could not be resolved, see $(MODELS_DIR)/$${level}_$${mode}_resolve.log)"; \
	        exit 1; \
	    fi; \
	    for corner in $(MODELS_CORNERS); do \
	        case $$corner in SS) libs='$(SLOW_LIBS)';; TT) libs='$(TYPICAL_LIBS)';; FF) libs='$(FAST_LIBS)';; esac; \
	        tile_lib=$$([ $$level = $(TOP) ] && echo "$(MODELS_RAM_LIB) $(MODELS_PACKAGE)/$(TILE)/$(TILE)_$${mode}_$$corner.lib"); \
	        stem=$${level}_$${mode}_$$corner; \
	        $(call models_session,netlist,$${level},$${mode},$${corner},$$libs $$tile_lib,$(MODELS_PACKAGE)/$${level}/$${level}.v,$${stem}_netlist); \
	        $(call models_session,model,$${level},$${mode},$${corner},$$libs $(MODELS_DIR)/models/$${stem}.lib,$(MODELS_DIR)/$${level}_model.v,$${stem}_model); \
	    done; \
	done; done
	@$(PYTHON) $(MODELS_SOURCES)/compare.py --run $(MODELS_DIR) --levels $(MODELS_LEVELS) --modes $(MODELS_MODES) \
	    --corners $(MODELS_CORNERS) --report $(MODELS_DIR)/models.rpt

# Every bad model of tests/cases/models must fail the comparison; the target passes only when each does.
# The logs stay out of build/checks/*.log, which the manifest reads as the own checks' verdicts.
MODELS_BAD_CASES ?= $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/models/*.case))
MODELS_CASE_LOGS := $(BUILD_DIR)/checks/models
check-models-case:
	@test -n "$(MODELS_BAD_CASES)" || { echo "models cases: FAIL (no case in tests/cases/models)"; exit 1; }
	@mkdir -p $(MODELS_CASE_LOGS)
	@status=0; for case in $(MODELS_BAD_CASES); do \
	    log=$(MODELS_CASE_LOGS)/case_$$(basename $$case .case).log; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-models MODELS_CASE=$$case > $$log 2>&1; then \
	        echo "$$(basename $$case): FAIL (passed the check)"; status=1; \
	    elif grep -q '^FAIL ' $$log; then \
	        echo "$$(basename $$case): fails as it should, $$(grep -c '^FAIL ' $$log) figures"; grep '^FAIL .*group' $$log | head -2; \
	    else \
	        tail -1 $$log; echo "$$(basename $$case): FAIL (the check stopped before comparing)"; status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "models cases: pass"; else echo "models cases: FAIL"; fi; exit $$status
