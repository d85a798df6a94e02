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
TYPICAL_LIBS := $(call asap7_libs,TT)
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Cells that neither synthesis nor repair may pick. Every flop must have a scan twin, so DFFHQx4 and the
# other flops without one are barred, as are the platform's small cells, and scan flops come in at layout.
# Synthesis holds SLVT to its share of the cells. A level whose layout bars SLVT (LAYOUT_SLVT = 0) loses
# the SLVT cells that synthesis chose in the floorplan repair, which cost the tile about 90 ps at 833 ps,
# so the tile's layout keeps them and its repair may add more; the layout check measures the share at
# each saved stage. The top meets its clock without, and neither its synthesis nor its repair takes any.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC*
SYNTH_DONT_USE := $(DONT_USE) SDF*
TILE_LAYOUT_SLVT ?= 1
TOP_LAYOUT_SLVT ?= 0
layout_dont_use = $(DONT_USE) $(if $(filter 1,$(1)),,*_ASAP7_75t_SL)
LAYOUT_DONT_USE := $(call layout_dont_use,$(TILE_LAYOUT_SLVT))
TOP_LAYOUT_DONT_USE := $(call layout_dont_use,$(TOP_LAYOUT_SLVT))
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
# Register bits behind one clock gate at most: the most register clock pins that one leaf of the tree
# drives at the tile's leaf slew aim (LPN-0154), so a gate feeds one leaf. Without a limit synthesis split
# every enable into gates of four to six flops by the gate's drive (466 gates at the tile in 1.1).
CLOCK_GATE_MAX_BITS ?= 64
SLVT_MAX_PCT := 25
LEAK_PRICE ?= 0.04
# The tile's two distance stages are each full at 833 ps. At the common price synthesis meets them with
# SLVT over the share of release 1.1, and at 0.25 with LVT (run record "Release 1.4").
TILE_LEAK_PRICE ?= 0.25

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
# Synthesis times late cell delays with the constraints' own 5% derate. The 1.10 of the 941 ps grade built
# the tile at 833 ps into 60.7% of its frozen core, against the specification's 58%.
TILE_LATE_DERATE ?= 1.05
TILE_SYNTH_SETTINGS := $(THREADS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MAX_BITS) $(SLVT_MAX_PCT) $(TILE_LEAK_PRICE) $(TILE_LATE_DERATE)

# pin order
# The committed order follows the default of WINDOW_COLUMNS in the tile's RTL; it is rewritten only when
# its content changes, so the floorplan stamp moves only then.
TILE_PIN_ORDER := $(TILE_FLOW)/pin_order.txt
$(TILE_PIN_ORDER): $(TILE_FLOW)/pin_order.py $(PROJECT_ROOT)/rtl/tile/$(TILE).sv
	$(PYTHON) $(TILE_FLOW)/pin_order.py --rtl $(PROJECT_ROOT)/rtl/tile/$(TILE).sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; echo "changed: $(notdir $@)"; fi

$(eval $(call content_stamp,$(TILE_STAMPS)/synth.sha,$(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl,$(TILE_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan.sha,$(TILE_FLOW)/config.mk $(TILE_FLOW)/footprint.tcl $(TILE_FLOW)/pins.tcl \
    $(TILE_FLOW)/pin_order.txt $(TILE_FLOW)/pdn.tcl $(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/taps.tcl \
    $(TILE_DIR)/floorplan_size.mk,$(LAYOUT_DONT_USE)))
$(TILE_STAMPS)/floorplan.sha: $(TILE_DIR)/floorplan_size.mk $(TILE_PIN_ORDER)
$(eval $(call content_stamp,$(TILE_STAMPS)/place.sha,$(COMMON_FLOW)/scan_stitch.tcl,))
$(eval $(call content_stamp,$(TILE_STAMPS)/cts.sha,$(COMMON_FLOW)/post_cts.tcl $(COMMON_FLOW)/scan_order.tcl $(COMMON_FLOW)/global_route_setup.tcl,$(TILE_CTS_ARGS)))

# synthesis
$(TILE_SYNTH)/$(TILE).v: $(TILE_STAMPS)/synth.sha
	@mkdir -p $(TILE_SYNTH)
	SYNTH_OUT=$(TILE_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TILE) SYNTH_SOURCES='$(TILE_RTL)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) SYNTH_CELL_LEFS='$(CELL_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
	SYNTH_LEAK_PRICE=$(TILE_LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_LATE_DERATE=$(TILE_LATE_DERATE) SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium \
	/usr/bin/time -f 'runtime %e s' -o $(TILE_SYNTH)/runtime.txt \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	@cat $(TILE_SYNTH)/threshold.rpt $(TILE_SYNTH)/runtime.txt

# equivalence with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real folder
# with its inputs one folder below. Arguments: folder, netlist, options of the reference, options of the job.
define tile_eqcheck
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(TILE_SYNTH)/hints $(1)/in/hints
	cd $$(realpath $(1)) && $(GATESYN) ref --top $(TILE) $(addprefix --lib ,$(SLOW_LIBS)) $(3) \
	    --findings in/findings.txt -o in/ref.v $(TILE_RTL) > ref.log 2>&1 || { tail -5 ref.log; exit 1; }
	cd $$(realpath $(1)) && $(PYTHON) $(TOOLS_DIR)/eqcheck_job.py --top $(TILE) --clock clk --reference in/ref.v \
	    --netlist in/netlist.v --hints in/hints --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) $(4) > job.yaml
	cd $$(realpath $(1)) && { /usr/bin/time -f 'runtime %e s' -o runtime.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep Verdict eqcheck.out | tail -1 > verdict.txt; cat verdict.txt runtime.txt; \
	    [ $$status = 0 ] || { echo "eqcheck exit $$status"; rm -f verdict.txt; }; exit $$status; }
endef

$(TILE_DIR)/eqcheck/verdict.txt: $(TILE_SYNTH)/$(TILE).v
	$(call tile_eqcheck,$(TILE_DIR)/eqcheck,$<,,)

# layout
# The tree builder's own options at the tile. The leaves aim at a 60 ps slew at the registers, the sign-off
# limit at the typical corner, in place of the 33 ps that the libraries' pace gave in 1.1: the tree then
# took 110 buffers for 223, with 7.7 ps of skew for 19.3, for 0.07 mW less.
TILE_CTS_ARGS ?= -max_slew 60
TILE_ORFS_MAKE = MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_ORFS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TILE_SYNTH)/$(TILE).v FLOORPLAN_SIZE_MK=$(TILE_DIR)/floorplan_size.mk \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CTS_ARGS='$(TILE_CTS_ARGS)' -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# The die is frozen at the outline of the RTL freeze (68.742 x 95.310 um). The core keeps the width inside the
# 1.08 um margins, which holds the ports' places, and takes the rows that 58% of the netlist's area needs
# from the south margin up; the rest of the die's height widens the north margin.
TILE_DIE_SIZE := 68.742 95.310
$(TILE_DIR)/floorplan_size.mk: $(TILE_SYNTH)/$(TILE).v $(COMMON_FLOW)/floorplan_size.py
	$(PYTHON) $(COMMON_FLOW)/floorplan_size.py --netlist $< $(addprefix --lef ,$(CELL_LEFS)) \
	    --utilization 58 --aspect 1.4 --margin 1.08 --site 0.054 0.27 --scan '^DFFHQNx(\d)_' 'SDFHx\1_' \
	    --die $(TILE_DIE_SIZE) > $@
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

.PHONY: tile-synth tile-eqcheck tile-floorplan tile-place tile-cts tile-route tile-ci tile-views tile-early tile-report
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

# The flow merges the GDS again on every call, with new dates in it, so the final DEF and GDS are replaced
# only when the DEF's content changed; a signed-off GDS then stays the one that was judged.
# The timing ECO (eco.mk) runs between detailed routing and the fillers.
tile-route: tile-layout-inputs
	$(TILE_ORFS_MAKE) $(TILE_RESULTS)/5_2_route.odb
	$(call eco_stage,$(TILE_DIR),$(TILE_RESULTS)/5_2_route.odb,$(TILE_SDC),$(SLOW_LIBS),$(FAST_LIBS),$(TILE_FLOW)/config.mk,$(LAYOUT_DONT_USE),$(TILE_ECO_SETUP_MARGIN),$(TILE_ECO_RECOVER),$(TILE_ECO_RECOVER_MARGIN))
	$(TILE_ORFS_MAKE) finish
	@mkdir -p $(TILE_DIR)/final
	DEF_DB=$(TILE_RESULTS)/6_final.odb DEF_OUT=$(TILE_DIR)/final/$(TILE).def.new \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(TILE_DIR)/final/write_def.log 2>&1
	@if cmp -s $(TILE_DIR)/final/$(TILE).def.new $(TILE_DIR)/final/$(TILE).def && test -s $(TILE_DIR)/final/$(TILE).gds; then \
	    rm $(TILE_DIR)/final/$(TILE).def.new; echo "final layout of $(TILE) unchanged"; \
	else \
	    mv $(TILE_DIR)/final/$(TILE).def.new $(TILE_DIR)/final/$(TILE).def; \
	    cp $(TILE_RESULTS)/6_final.gds $(TILE_DIR)/final/$(TILE).gds; echo "final layout of $(TILE) written"; \
	fi

# CI: synthesis, floorplan and global placement with the chains stitched, the CI and layout checks on that
# database, and the proof that its netlist equals the RTL. Every part runs, and any failure fails the target.
TILE_CI_DIR ?= $(TILE_DIR)/ci
tile-ci: tile-layout-inputs
	$(TILE_ORFS_MAKE) $(TILE_RESULTS)/3_3_place_gp.odb
	@status=0; \
	$(MAKE) -f $(TOOLS_DIR)/tools.mk tile-ci-check || status=1; \
	$(MAKE) -f $(TOOLS_DIR)/tools.mk tile-layout-check TILE_STAGE=3_3_place_gp || status=1; \
	$(MAKE) -f $(TOOLS_DIR)/tools.mk tile-ci-eqcheck || status=1; \
	if [ $$status = 0 ]; then echo "tile-ci: pass"; else echo "tile-ci: FAIL"; fi; exit $$status

# The netlist of the global placement, and its copy without the scan outputs, which the RTL ties to 0
# while layout drives them from the chains. With scan_en held at 0 the chains are out of the function.
# A bad input runs with NETLIST_CASE naming a file of tests/cases/ci_checks and TILE_CI_DIR a folder of its own.
NETLIST_CASE ?=
$(TILE_CI_DIR)/$(TILE)_gp.v: $(TILE_RESULTS)/3_3_place_gp.odb $(COMMON_FLOW)/write_netlist.tcl
	@mkdir -p $(TILE_CI_DIR)
	NETLIST_DB=$< NETLIST_CASE=$(NETLIST_CASE) NETLIST_OUT=$@ NETLIST_CHECK_OUT=$(TILE_CI_DIR)/$(TILE)_gp_check.v NETLIST_REMOVE_PORTS='scan_out*' \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_netlist.tcl > $(TILE_CI_DIR)/write_netlist.log 2>&1 \
	    || { tail -5 $(TILE_CI_DIR)/write_netlist.log; rm -f $@; exit 1; }

.PHONY: tile-ci-eqcheck
tile-ci-eqcheck: $(TILE_CI_DIR)/$(TILE)_gp.v
	$(call tile_eqcheck,$(TILE_CI_DIR)/eqcheck,$(TILE_CI_DIR)/$(TILE)_gp_check.v,--remove-port scan_out,--constant scan_en=0)

# The CI checks alone on the last global placement. A bad input runs them with TILE_CI_SDC or CHECK_CASE
# naming a file of tests/cases/ci_checks.
TILE_CI_SDC ?= $(TILE_SDC)
CHECK_CASE ?=
.PHONY: tile-ci-check
tile-ci-check:
	CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_CI_SDC) CHECK_LIBS='$(SLOW_LIBS)' CHECK_CASE=$(CHECK_CASE) \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/ci_checks.tcl > $(TILE_DIR)/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^(case|FAIL|checks)' $(TILE_DIR)/ci_checks.log; \
	    grep -q '^checks: pass' $(TILE_DIR)/ci_checks.log || status=1; exit $$status

# Floorplan and scan targets of a saved stage (TILE_STAGE); CHECK_CASE names a bad input of tests/cases/layout_checks.
.PHONY: tile-layout-check
tile-layout-check:
	CHECK_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb CHECK_SLVT_MAX_PCT=$(SLVT_MAX_PCT) CHECK_CASE=$(CHECK_CASE) \
	    $(LAYPNR) -exit -no_init $(TILE_FLOW)/layout_checks.tcl > $(TILE_DIR)/layout_checks_$(TILE_STAGE).log 2>&1; \
	    status=$$?; grep -E '^(case|core|FAIL|layout checks)' $(TILE_DIR)/layout_checks_$(TILE_STAGE).log; \
	    grep -q '^layout checks: pass' $(TILE_DIR)/layout_checks_$(TILE_STAGE).log || status=1; exit $$status

# Sign-off's early checks of the constraints and taps on the placed tile
tile-early: tile-place
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/$(TILE)_placed.def --out $(TILE_DIR)/early

# Timing models in each mode (func, shift) at the slow, typical and fast corners, one session each, from
# the constraints without their driving cells and without the variation, on the flow's extraction that
# the hand-off package delivers; the abstract LEF comes from the slow session. The top mirrors half of the
# tiles about the x axis, which the LEF allows by SYMMETRY X. tile-views-only writes them from the last
# routed database without make's layout steps.
TILE_VIEWS_DIR := $(TILE_DIR)/views
TILE_VIEWS_NEW := $(TILE_DIR)/views.new
TILE_VIEWS_SPEF ?= $(TILE_RESULTS)/6_final.spef
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF

# The constraints of the models: a level's own without set_driving_cell and set_timing_derate lines
define model_constraints
	grep -v -e '^\s*set_driving_cell' -e '^\s*set_timing_derate' $(1) > $(2)
	! grep -q -e 'set_driving_cell' -e 'set_timing_derate' $(2)
endef

.PHONY: tile-views-only
tile-views: tile-route
	$(MAKE) -f $(TOOLS_DIR)/tools.mk tile-views-only
tile-views-only:
	rm -rf $(TILE_VIEWS_NEW) && mkdir -p $(TILE_VIEWS_NEW) $(TILE_VIEWS_DIR)
	$(call model_constraints,$(TILE_SDC),$(TILE_VIEWS_NEW)/$(TILE)_views.sdc)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in SS) libs='$(SLOW_LIBS)';; TT) libs='$(TYPICAL_LIBS)';; FF) libs='$(FAST_LIBS)';; esac; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_THREADS=$(THREADS) VIEW_LEF=$$([ $$mode$$corner = funcSS ] && echo 1 || echo 0) VIEW_LIBS="$$libs" \
	    VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_VIEWS_SPEF) \
	    VIEW_SDC=$(TILE_VIEWS_NEW)/$(TILE)_views.sdc VIEW_OUT=$(TILE_VIEWS_NEW) \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/views.tcl > $(TILE_VIEWS_NEW)/$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(TILE_VIEWS_NEW)/$${mode}_$$corner.log; exit 1; }; \
	    test -s $(TILE_VIEWS_NEW)/$(TILE)_$${mode}_$$corner.lib || { echo "no $(TILE)_$${mode}_$$corner.lib"; exit 1; }; \
	done; done
	test -s $(TILE_VIEWS_NEW)/$(TILE).lef
	sed -i 's/^\(  SIZE .*\)$$/\1\n  SYMMETRY X ;/' $(TILE_VIEWS_NEW)/$(TILE).lef
	grep -q '^  SYMMETRY X ;' $(TILE_VIEWS_NEW)/$(TILE).lef
	@# a view is replaced only when its content changed, so the top's stamps follow content; views of
	@# an earlier naming go
	@for file in $(TILE_VIEWS_NEW)/*; do \
	    cmp -s $$file $(TILE_VIEWS_DIR)/$$(basename $$file) || { cp $$file $(TILE_VIEWS_DIR)/; echo "changed: $$(basename $$file)"; }; \
	done
	rm -f $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS_DIR)/$(TILE)_$(corner).lib $(TILE_VIEWS_DIR)/$(corner).log)
	@ls -l $(TILE_VIEWS_DIR)/$(TILE).lef $(TILE_VIEWS_DIR)/$(TILE)_*.lib

# Slack, worst paths, cells and threshold mix of a saved stage at the slow corner (TILE_STAGE=3_place, 4_cts ..);
# the final stage is timed with its extracted parasitics.
TILE_STAGE ?= 3_place
.PHONY: tile-report
tile-report:
	REPORT_LIBS='$(SLOW_LIBS)' REPORT_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb REPORT_SDC=$(TILE_RESULTS)/$(TILE_STAGE).sdc \
	REPORT_PROPAGATED=$(if $(filter 1_% 2_% 3_%,$(TILE_STAGE)),0,1) REPORT_PATHS=20 PLATFORM_DIR=$(ASAP7_DIR) \
	REPORT_SPEF=$(if $(filter 6_final,$(TILE_STAGE)),$(TILE_RESULTS)/6_final.spef,) \
	$(LAYPNR) -exit -no_init $(COMMON_FLOW)/report_stage.tcl > $(TILE_DIR)/$(TILE_STAGE)_slow.rpt 2>&1
	@grep -E '^(worst slack|tns|cells:|threshold|Design area)' $(TILE_DIR)/$(TILE_STAGE)_slow.rpt

include $(TOOLS_DIR)/eco.mk
