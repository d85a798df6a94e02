# Synthesis (gatesyn), layout (laypnr in OpenROAD-flow-scripts) and equivalence (eqcheck) for each level.
# The root Makefile includes this file; every target writes under build/<level>/.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# kit
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef
ASAP7_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
VT_NAMES := RVT LVT SLVT
VT_TAGS := R L SL
asap7_libs = $(foreach vt,$(VT_NAMES),$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call asap7_libs,SS)
FAST_LIBS := $(call asap7_libs,FF)
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Cells that neither synthesis nor repair may pick. Every flop must have a scan twin, so DFFHQx4 and the
# other flops without one are barred, as are the platform's small cells, and scan flops come in at layout.
# Synthesis holds SLVT to its share of the cells; layout repair takes no SLVT, so the share can only fall.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC*
SYNTH_DONT_USE := $(DONT_USE) SDF*
LAYOUT_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SLVT_MAX_PCT := 25
LEAK_PRICE ?= 0.04

# content stamps
# A stamp is rewritten only when the listed files or settings change, so a stage reruns on content, not dates.
define content_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$@)"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- tile
TILE := nlm_tile
TILE_DIR := $(BUILD_DIR)/$(TILE)
design_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/$(1).json'))['files']))"))
TILE_RTL ?= $(call design_files,$(TILE))
TILE_SDC := $(PROJECT_ROOT)/constraints/$(TILE).sdc
TILE_FLOW := $(PROJECT_ROOT)/flow/$(TILE)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
TILE_SYNTH := $(TILE_DIR)/synth
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_ORFS := $(TILE_DIR)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/$(TILE)/base
TILE_LOGS := $(TILE_ORFS)/logs/asap7/$(TILE)/base
TILE_SYNTH_SETTINGS := $(THREADS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(SLVT_MAX_PCT) $(LEAK_PRICE)

$(eval $(call content_stamp,$(TILE_STAMPS)/synth.sha,$(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl,$(TILE_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan.sha,$(TILE_FLOW)/config.mk $(TILE_FLOW)/pins.tcl \
    $(TILE_FLOW)/pin_order.txt $(TILE_FLOW)/pdn.tcl $(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/taps.tcl \
    $(TILE_DIR)/floorplan_size.mk,$(LAYOUT_DONT_USE)))
$(TILE_STAMPS)/floorplan.sha: $(TILE_DIR)/floorplan_size.mk
$(eval $(call content_stamp,$(TILE_STAMPS)/place.sha,$(COMMON_FLOW)/scan_stitch.tcl,))
$(eval $(call content_stamp,$(TILE_STAMPS)/cts.sha,$(COMMON_FLOW)/post_cts.tcl,))

# synthesis
$(TILE_SYNTH)/$(TILE).v: $(TILE_STAMPS)/synth.sha
	@mkdir -p $(TILE_SYNTH)
	SYNTH_OUT=$(TILE_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TILE) SYNTH_SOURCES='$(TILE_RTL)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) SYNTH_CELL_LEFS='$(CELL_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_LEAK_PRICE=$(LEAK_PRICE) \
	SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium \
	/usr/bin/time -f 'runtime %e s' -o $(TILE_SYNTH)/runtime.txt \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	@cat $(TILE_SYNTH)/threshold.rpt $(TILE_SYNTH)/runtime.txt

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below.
$(TILE_DIR)/eqcheck/verdict.txt: $(TILE_SYNTH)/$(TILE).v
	@mkdir -p $(TILE_DIR)/eqcheck
	cd $$(realpath $(TILE_DIR)/eqcheck) && rm -rf in && mkdir in && \
	cp $(TILE_SYNTH)/$(TILE).v in/netlist.v && cp -r $(TILE_SYNTH)/hints in/hints && \
	$(GATESYN) ref --top $(TILE) $(addprefix --lib ,$(SLOW_LIBS)) --findings in/findings.txt \
	    -o in/ref.v $(TILE_RTL) > ref.log 2>&1 && \
	$(PYTHON) $(TOOLS_DIR)/eqcheck_job.py --top $(TILE) --clock clk --reference in/ref.v --netlist in/netlist.v \
	    --hints in/hints --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) > job.yaml && \
	{ /usr/bin/time -f 'runtime %e s' -o runtime.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep Verdict eqcheck.out | tail -1 > verdict.txt; cat verdict.txt runtime.txt; \
	  [ $$status = 0 ] || rm -f verdict.txt; exit $$status; }

# layout
TILE_ORFS_MAKE = MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_ORFS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TILE_SYNTH)/$(TILE).v FLOORPLAN_SIZE_MK=$(TILE_DIR)/floorplan_size.mk \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

$(TILE_DIR)/floorplan_size.mk: $(TILE_SYNTH)/$(TILE).v $(COMMON_FLOW)/floorplan_size.py
	$(PYTHON) $(COMMON_FLOW)/floorplan_size.py --netlist $< $(addprefix --lef ,$(CELL_LEFS)) \
	    --utilization 58 --aspect 1.4 --margin 1.08 --site 0.054 0.27 --scan '^DFFHQNx(\d)_' 'SDFHx\1_' > $@
	@cat $@

# The netlist and constraints go into the flow only when their content changed; a stage whose scripts
# changed loses its results and those of every later stage, so the flow restarts there.
.PHONY: tile-layout-inputs
tile-layout-inputs: $(TILE_SYNTH)/$(TILE).v $(TILE_DIR)/floorplan_size.mk $(TILE_STAMPS)/floorplan.sha \
    $(TILE_STAMPS)/place.sha $(TILE_STAMPS)/cts.sha
	@mkdir -p $(TILE_RESULTS)
	@changed=0; \
	cmp -s $(TILE_SYNTH)/$(TILE).v $(TILE_RESULTS)/1_2_yosys.v || { cp $(TILE_SYNTH)/$(TILE).v $(TILE_RESULTS)/1_2_yosys.v; changed=1; }; \
	cmp -s $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc || { cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc; changed=1; }; \
	if [ $$changed = 1 ]; then \
	    echo "restart at the netlist"; \
	    rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/[2-6]_*; \
	fi
	@for stage in floorplan:2 place:3 cts:4; do \
	    name=$${stage%:*}; number=$${stage#*:}; \
	    first=$$(ls $(TILE_RESULTS)/$${number}_*.odb 2>/dev/null | head -1); \
	    if [ -n "$$first" ] && [ $(TILE_STAMPS)/$$name.sha -nt $$first ]; then \
	        echo "restart at $$name"; \
	        for later in $$(seq $$number 6); do rm -f $(TILE_RESULTS)/$${later}_*; done; \
	    fi; \
	done

.PHONY: tile-synth tile-eqcheck tile-floorplan tile-place tile-cts tile-route tile-ci tile-views tile-early
tile-synth: $(TILE_SYNTH)/$(TILE).v
tile-eqcheck: $(TILE_DIR)/eqcheck/verdict.txt

tile-floorplan: tile-layout-inputs
	$(TILE_ORFS_MAKE) floorplan

tile-place: tile-layout-inputs
	$(TILE_ORFS_MAKE) place
	DEF_DB=$(TILE_RESULTS)/3_place.odb DEF_OUT=$(TILE_DIR)/$(TILE)_placed.def \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(TILE_DIR)/write_def.log 2>&1

tile-cts: tile-layout-inputs
	$(TILE_ORFS_MAKE) cts

tile-route: tile-layout-inputs
	$(TILE_ORFS_MAKE) finish
	@mkdir -p $(TILE_DIR)/final
	DEF_DB=$(TILE_RESULTS)/6_final.odb DEF_OUT=$(TILE_DIR)/final/$(TILE).def \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(TILE_DIR)/final/write_def.log 2>&1
	cp $(TILE_RESULTS)/6_final.gds $(TILE_DIR)/final/$(TILE).gds

# CI: synthesis, floorplan and global placement, then the flow's own checks and the equivalence proof
tile-ci: tile-layout-inputs tile-eqcheck
	$(TILE_ORFS_MAKE) $(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(TOOLS_DIR)/tools.mk tile-ci-check tile-layout-check TILE_STAGE=3_3_place_gp

# The CI checks alone on the last global placement; TILE_CI_SDC=tests/cases/... runs them on a bad input.
TILE_CI_SDC ?= $(TILE_SDC)
.PHONY: tile-ci-check
tile-ci-check:
	CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_CI_SDC) CHECK_LIBS='$(SLOW_LIBS)' \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/ci_checks.tcl > $(TILE_DIR)/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|checks)' $(TILE_DIR)/ci_checks.log; exit $$status

# Floorplan and scan targets of a saved stage; CHECK_PIN_ORDER=tests/cases/... runs them on a bad input.
.PHONY: tile-layout-check
tile-layout-check:
	CHECK_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb $(LAYPNR) -exit -no_init $(TILE_FLOW)/layout_checks.tcl \
	    > $(TILE_DIR)/layout_checks_$(TILE_STAGE).log 2>&1; \
	    status=$$?; grep -E '^(core|FAIL|layout checks)' $(TILE_DIR)/layout_checks_$(TILE_STAGE).log; exit $$status

# Sign-off's early checks of the constraints and taps on the placed tile
tile-early: tile-place
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/$(TILE)_placed.def --out $(TILE_DIR)/early

# Timing views, one session a corner, from the constraints without their driving cells
tile-views: tile-route
	@mkdir -p $(TILE_DIR)/views
	grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_DIR)/views/$(TILE)_views.sdc
	for corner in slow fast; do \
	    libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(TILE_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=$(TILE_DIR)/views/$(TILE)_views.sdc VIEW_OUT=$(TILE_DIR)/views \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/views.tcl > $(TILE_DIR)/views/$$corner.log 2>&1 || exit 1; \
	done

# Slack, worst paths, cells and threshold mix of a saved stage at the slow corner (TILE_STAGE=3_place, 4_cts ..)
TILE_STAGE ?= 3_place
.PHONY: tile-report
tile-report:
	REPORT_LIBS='$(SLOW_LIBS)' REPORT_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb REPORT_SDC=$(TILE_RESULTS)/$(TILE_STAGE).sdc \
	REPORT_PROPAGATED=$(if $(filter 1_% 2_% 3_%,$(TILE_STAGE)),0,1) REPORT_PATHS=20 PLATFORM_DIR=$(ASAP7_DIR) \
	$(LAYPNR) -exit -no_init $(COMMON_FLOW)/report_stage.tcl > $(TILE_DIR)/$(TILE_STAGE)_slow.rpt 2>&1
	@grep -E '^(worst slack|tns|cells:|threshold|Design area)' $(TILE_DIR)/$(TILE_STAGE)_slow.rpt
