# Hand-off package of both levels, and the read-back of its views in laypnr. Included after tools.mk,
# nlm_top.mk and check_flat_timing.mk. Nothing here lays anything out: every input comes from the last
# build, and a missing one fails the target.

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SOURCE ?= $(PROJECT_ROOT)
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 600
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TILE := $(HANDOFF_DIR)/$(TILE)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
VIEWS_SOURCES := $(PROJECT_ROOT)/verify/views

# copies: package file, then the build's file
HANDOFF_TILE_COPIES := \
    $(TILE).gds:$(TILE_DIR)/final/$(TILE).gds \
    $(TILE).def:$(TILE_DIR)/final/$(TILE).def \
    $(TILE).lef:$(TILE_VIEWS_DIR)/$(TILE).lef \
    $(foreach view,$(HANDOFF_VIEWS),$(TILE)_$(view).lib:$(TILE_VIEWS_DIR)/$(TILE)_$(view).lib) \
    $(TILE).v:$(TILE_RESULTS)/6_final.v \
    $(TILE).spef:$(TILE_RESULTS)/6_final.spef
HANDOFF_TOP_COPIES := \
    $(TOP).gds:$(TOP_DIR)/final/$(TOP).gds \
    $(TOP).def:$(TOP_DIR)/final/$(TOP).def \
    $(TOP).lef:$(TOP_VIEWS_DIR)/$(TOP).lef \
    $(foreach view,$(HANDOFF_VIEWS),$(TOP)_$(view).lib:$(TOP_VIEWS_DIR)/$(TOP)_$(view).lib) \
    $(TOP).v:$(TOP_RESULTS)/6_final.v \
    $(TOP).spef:$(TOP_RESULTS)/6_final.spef

handoff_file = $(1)/$(firstword $(subst :, ,$(2)))
handoff_source = $(lastword $(subst :, ,$(1)))
HANDOFF_COPIES := $(foreach copy,$(HANDOFF_TILE_COPIES),$(call handoff_file,$(HANDOFF_TILE),$(copy))) \
    $(foreach copy,$(HANDOFF_TOP_COPIES),$(call handoff_file,$(HANDOFF_TOP),$(copy)))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/$(TILE)_$(mode).sdc $(HANDOFF_TOP)/$(TOP)_$(mode).sdc)
HANDOFF_PIN_ORDER := $(HANDOFF_TILE)/$(TILE)_pin_order.txt
HANDOFF_PIN_LIST := $(HANDOFF_TOP)/$(TOP)_pins.txt
HANDOFF_SIGNOFF_REPORTS := $(BUILD_DIR)/signoff/$(TILE)/report.json $(BUILD_DIR)/signoff/$(TOP)/report.json

HANDOFF_INPUTS = $(foreach copy,$(HANDOFF_TILE_COPIES) $(HANDOFF_TOP_COPIES),$(call handoff_source,$(copy))) \
    $(TILE_PIN_ORDER) $(FLAT_TIMING_REPORT) $(TILE_SDC) $(TOP_SDC) $(RAM_LEF) $(RAM_LIB)

define handoff_copy_rule
$(call handoff_file,$(1),$(2)): $(call handoff_source,$(2))
	@mkdir -p $$(dir $$@)
	cp $$< $$@.new && mv $$@.new $$@
endef
$(foreach copy,$(HANDOFF_TILE_COPIES),$(eval $(call handoff_copy_rule,$(HANDOFF_TILE),$(copy))))
$(foreach copy,$(HANDOFF_TOP_COPIES),$(eval $(call handoff_copy_rule,$(HANDOFF_TOP),$(copy))))

.PHONY: handoff handoff-inputs handoff-package check-views

handoff-inputs:
	@test -n "$(FLAT_TIMING_REPORT)" || { echo "handoff: FLAT_TIMING_REPORT is not set"; exit 1; }
	@missing=0; for file in $(HANDOFF_INPUTS) $(HANDOFF_SIGNOFF_REPORTS); do \
	    test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; exit $$missing

# constraints of each level and mode, resolved by the timer on the package's own netlist and parasitics
# The top reads the line buffer's view and the tile's model of the same mode from the package, the tile
# the kit alone.
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
resolve_libs = $(call asap7_libs,$(1)) $(if $(2),$(RAM_LIB) $(HANDOFF_TILE)/$(TILE)_$(3)_$(1).lib)
define handoff_resolve
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	RESOLVE_DESIGN=$(1) RESOLVE_MODE=$(2) RESOLVE_CORNERS='$(HANDOFF_CORNERS)' RESOLVE_THREADS=$(HANDOFF_THREADS) \
	RESOLVE_LEFS='$(ASAP7_TECH_LEF) $(CELL_LEFS) $(if $(4),$(RAM_LEF) $(HANDOFF_TILE)/$(TILE).lef)' \
	RESOLVE_LIBS_SS='$(call resolve_libs,SS,$(4),$(2))' RESOLVE_LIBS_TT='$(call resolve_libs,TT,$(4),$(2))' \
	RESOLVE_LIBS_FF='$(call resolve_libs,FF,$(4),$(2))' RESOLVE_NETLIST=$(dir $@)$(1).v RESOLVE_SPEF=$(dir $@)$(1).spef \
	RESOLVE_SDC=$(3) RESOLVE_SDC_NAME=constraints/$(notdir $(3)) RESOLVE_OUT=$@ \
	timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -exit -no_init $(VIEWS_SOURCES)/resolve_sdc.tcl > $(HANDOFF_LOGS)/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/$(notdir $(basename $@)).log; rm -f $@; exit 1; }
endef

$(HANDOFF_TILE)/$(TILE)_%.sdc: $(HANDOFF_TILE)/$(TILE).v $(HANDOFF_TILE)/$(TILE).spef $(TILE_SDC) $(VIEWS_SOURCES)/resolve_sdc.tcl
	$(call handoff_resolve,$(TILE),$*,$(TILE_SDC),)

$(HANDOFF_TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP).spef $(TOP_SDC) $(VIEWS_SOURCES)/resolve_sdc.tcl \
    $(HANDOFF_TILE)/$(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/$(TILE)_%_$(corner).lib)
	$(call handoff_resolve,$(TOP),$*,$(TOP_SDC),macros)

$(HANDOFF_PIN_LIST): $(HANDOFF_TOP)/$(TOP).def $(TOP_FLOW)/pin_list.py
	$(PYTHON) $(TOP_FLOW)/pin_list.py --def $< --source $(TOP).def > $@.new && mv $@.new $@

HANDOFF_FLAT_REPORT = $(HANDOFF_TOP)/$(notdir $(FLAT_TIMING_REPORT))
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_PIN_ORDER) $(HANDOFF_PIN_LIST) $(HANDOFF_FLAT_REPORT)

# The flat timing report and the pin order are copied here rather than by rules, so that no rule of another
# fragment can start on their behalf. A file in a level's folder that is no part of the package goes.
handoff-package: handoff-inputs $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_PIN_LIST)
	@cmp -s $(TILE_PIN_ORDER) $(HANDOFF_PIN_ORDER) || cp $(TILE_PIN_ORDER) $(HANDOFF_PIN_ORDER)
	@cmp -s $(FLAT_TIMING_REPORT) $(HANDOFF_FLAT_REPORT) || cp $(FLAT_TIMING_REPORT) $(HANDOFF_FLAT_REPORT)
	@for file in $(HANDOFF_TILE)/* $(HANDOFF_TOP)/*; do \
	    case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm -f $$file; echo "removed $$file";; esac; \
	done

# The manifest takes the verdicts of the last sign-off and of every own check's log. HANDOFF_SOURCE is the
# checkout that the build was made from, whose commit it records.
handoff: handoff-package
	$(PYTHON) $(VIEWS_SOURCES)/manifest.py --package $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) --build $(BUILD_DIR) \
	    --levels $(TILE) $(TOP) --checks $(wildcard $(BUILD_DIR)/checks/*.log) --required $(OWN_CHECKS) \
	    --made-from constraints/$(TILE).sdc=$(TILE_SDC) constraints/$(TOP).sdc=$(TOP_SDC)
	@ls -l $(HANDOFF_TILE) $(HANDOFF_TOP)

# A bad input of the manifest edits a run-time copy of the views, with the build's verdicts as they are.
MANIFEST_CASE ?=
MANIFEST_RUN = $(VIEWS_CHECK_DIR)/manifest_$(basename $(notdir $(MANIFEST_CASE)))
.PHONY: handoff-manifest-case
handoff-manifest-case: handoff-package
	@test -f "$(MANIFEST_CASE)" || { echo "handoff: no case $(MANIFEST_CASE)"; exit 1; }
	rm -rf $(MANIFEST_RUN) && mkdir -p $(MANIFEST_RUN)/package
	cd $(HANDOFF_DIR) && cp --parents $(VIEWS_READ_FILES) $(MANIFEST_RUN)/package/
	$(PYTHON) $(VIEWS_SOURCES)/break_views.py --case $(abspath $(MANIFEST_CASE)) --package $(MANIFEST_RUN)/package
	$(PYTHON) $(VIEWS_SOURCES)/manifest.py --package $(MANIFEST_RUN)/package --source $(HANDOFF_SOURCE) --build $(BUILD_DIR) \
	    --levels $(TILE) $(TOP) --checks $(wildcard $(BUILD_DIR)/checks/*.log) --required $(OWN_CHECKS) \
	    --made-from constraints/$(TILE).sdc=$(TILE_SDC) constraints/$(TOP).sdc=$(TOP_SDC)

# views read-back
# VIEWS_CASE names a bad input of tests/cases/views, which edits a run-time copy of the package.
VIEWS_CASE ?=
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/checks/views
VIEWS_RUN := $(VIEWS_CHECK_DIR)/$(if $(VIEWS_CASE),case_$(basename $(notdir $(VIEWS_CASE))),final)
VIEWS_PACKAGE := $(if $(VIEWS_CASE),$(VIEWS_RUN)/package,$(HANDOFF_DIR))
VIEWS_READ_FILES := $(TILE)/$(TILE).v $(TILE)/$(TILE).lef $(TILE)/$(TILE)_pin_order.txt \
    $(TOP)/$(TOP).v $(TOP)/$(TOP).lef $(TOP)/$(TOP)_pins.txt $(TOP)/$(TOP).def \
    $(foreach view,$(HANDOFF_VIEWS),$(TILE)/$(TILE)_$(view).lib $(TOP)/$(TOP)_$(view).lib)

# one session: kind, file, level, output stem
define views_session
	READ_KIND=$(1) READ_FILE=$(2) READ_DESIGN=$(3) READ_TECH_LEF=$(ASAP7_TECH_LEF) READ_OUT=$(VIEWS_RUN)/$(4).tsv \
	    timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -exit -no_init $(VIEWS_SOURCES)/read_view.tcl > $(VIEWS_RUN)/$(4).log 2>&1; \
	    echo $$? > $(VIEWS_RUN)/$(4).status
endef

# The package is brought up to date first, from the build alone, so the check can run ahead of the manifest.
check-views:
	@test -n "$(LAYPNR)" || { echo "views: FAIL (laypnr not found)"; exit 1; }
	@test -z "$(VIEWS_CASE)" || test -f "$(VIEWS_CASE)" || { echo "views: FAIL (no case $(VIEWS_CASE))"; exit 1; }
	rm -rf $(VIEWS_RUN) && mkdir -p $(VIEWS_RUN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-package > $(VIEWS_RUN)/package.log 2>&1 \
	    || { tail -3 $(VIEWS_RUN)/package.log; echo "views: FAIL (no package in $(HANDOFF_DIR), see $(VIEWS_RUN)/package.log)"; exit 1; }
	$(if $(VIEWS_CASE),mkdir -p $(VIEWS_PACKAGE) && cd $(HANDOFF_DIR) && cp --parents $(VIEWS_READ_FILES) $(VIEWS_PACKAGE)/ \
	    && $(PYTHON) $(VIEWS_SOURCES)/break_views.py --case $(abspath $(VIEWS_CASE)) --package $(VIEWS_PACKAGE) \
	    || { echo "views: FAIL (case $(VIEWS_CASE) could not be applied)"; exit 1; })
	@for level in $(TILE) $(TOP); do \
	    $(call views_session,lef,$(VIEWS_PACKAGE)/$$level/$$level.lef,$$level,$${level}_lef); \
	    for view in $(HANDOFF_VIEWS); do \
	        $(call views_session,liberty,$(VIEWS_PACKAGE)/$$level/$${level}_$$view.lib,$$level,$${level}_$$view); \
	    done; \
	done
	@$(PYTHON) $(TOP_FLOW)/pin_list.py --def $(VIEWS_PACKAGE)/$(TOP)/$(TOP).def --source $(TOP).def \
	    > $(VIEWS_RUN)/$(TOP)_pins.txt 2> $(VIEWS_RUN)/$(TOP)_pins.log; echo $$? > $(VIEWS_RUN)/$(TOP)_pins.status
	@$(PYTHON) $(VIEWS_SOURCES)/compare_views.py --package $(VIEWS_PACKAGE) --run $(VIEWS_RUN) \
	    --levels $(TILE) $(TOP) --corners $(HANDOFF_VIEWS) > $(VIEWS_RUN)/verdict.txt; \
	    status=$$?; cat $(VIEWS_RUN)/verdict.txt; exit $$status
