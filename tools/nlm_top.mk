# Top level: synthesis with the tile as a macro (gatesyn), then layout (laypnr in OpenROAD-flow-scripts).
# Included after tools.mk, whose kit variables, content stamps and stage restarts it shares.

TOP := nlm_top
TOP_DIR := $(BUILD_DIR)/$(TOP)
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_SDC := $(PROJECT_ROOT)/constraints/$(TOP).sdc
TOP_FLOW := $(PROJECT_ROOT)/flow/$(TOP)
TOP_SYNTH := $(TOP_DIR)/synth
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_ORFS := $(TOP_DIR)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/$(TOP)/base

# macro views: the kit's line buffer and the tile's own views
# The top's flow and sign-off read the tile's func models in both modes. With scan_en held they keep
# every arc of the shift model (the scan flops' scan-input checks carry no condition on SE), and only
# scan_en itself loses its checks, which both of the top's sign-off modes hold constant.
RAM_LEF := $(ASAP7_LEF_DIR)/fakeram_256x64.lef
RAM_LIB := $(ASAP7_LIB_DIR)/fakeram_256x64.lib
TILE_VIEWS ?= $(TILE_DIR)/views
TILE_LEF ?= $(TILE_VIEWS)/$(TILE).lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/$(TILE)_func_SS.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/$(TILE)_func_FF.lib
TILE_GDS ?= $(TILE_DIR)/final/$(TILE).gds
TOP_MACRO_VIEWS := $(RAM_LEF) $(RAM_LIB) $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
TOP_LATE_DERATE ?= 1.10
# The top's bank width of clock gates: 32 register bits at most behind one gate. Without a width synthesis
# split each enable into gates of about six flops by the gate's drive (1,706 gates). With the tree's 60 ps
# leaf aim below, banks of 16 gave 683 gates and 946 hold buffers after the tree, and banks of 32 gave 383
# gates and 853, against 1,052 without banks (run record "Power recovery at the top"). Banks of 64 with the
# libraries' leaf aim had raised them to 1,690 in an earlier build.
TOP_CLOCK_GATE_MAX_BITS ?= 32
# The top's layout bars SLVT, and so does its synthesis: the floorplan repair swaps the SLVT cells that
# synthesis picks, but left three of them untouched in one build (the top's own cells held one in release 1.1).
TOP_SYNTH_DONT_USE := $(SYNTH_DONT_USE) $(if $(filter 1,$(TOP_LAYOUT_SLVT)),,*_ASAP7_75t_SL)
TOP_SYNTH_SETTINGS := $(THREADS) $(TOP_SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(TOP_CLOCK_GATE_MAX_BITS) $(SLVT_MAX_PCT) $(LEAK_PRICE) $(TOP_LATE_DERATE)

$(eval $(call content_stamp,$(TOP_STAMPS)/synth.sha,$(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl \
    $(TOP_MACRO_VIEWS),$(TOP_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sha,$(TOP_FLOW)/config.mk $(TOP_FLOW)/macros.tcl \
    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/floorplan_post.tcl $(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/scan_swap_macros.tcl \
    $(TOOLS_DIR)/nlm_top_layout.tcl \
    $(TOP_FLOW)/die_size.py $(TILE_LEF),$(TOP_LAYOUT_DONT_USE)))
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sha,$(TOP_FLOW)/scan_stitch.tcl,))
# The tree builder's own options at the top: the leaves aim at the tile's 60 ps slew at the registers, the
# sign-off limit at the typical corner, in place of the 37.5 ps of the libraries' pace. Alone that took the
# tree from 517 buffers to 270 (run record "Power recovery at the top").
TOP_CTS_ARGS ?= -max_slew 60
$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sha,$(COMMON_FLOW)/post_cts.tcl $(COMMON_FLOW)/scan_order.tcl $(COMMON_FLOW)/global_route_setup.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/port_nets.tcl $(TOP_FLOW)/global_route_setup.tcl $(TOP_FLOW)/port_clock.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/final_pre.tcl $(TOP_FLOW)/buffer_pin_stubs.tcl,$(TOP_CTS_ARGS)))

# The tile's views come from its routed database; they are rewritten only when their content changes.
$(TOP_STAMPS)/synth.sha $(TOP_STAMPS)/floorplan.sha: | tile-views

# synthesis
# The tile is not read as RTL: its Liberty view stands for it, after the kit's libraries and the line buffer.
$(TOP_SYNTH)/$(TOP).v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_SYNTH)
	SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_SOURCES='$(TOP_RTL)' \
	SYNTH_LIBS='$(SLOW_LIBS) $(RAM_LIB) $(TILE_SLOW_LIB)' SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) \
	SYNTH_CELL_LEFS='$(CELL_LEFS) $(RAM_LEF) $(TILE_LEF)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MAX_BITS=$(TOP_CLOCK_GATE_MAX_BITS) SYNTH_LEAK_PRICE=$(LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	SYNTH_LATE_DERATE=$(TOP_LATE_DERATE) SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium \
	/usr/bin/time -f 'runtime %e s' -o $(TOP_SYNTH)/runtime.txt \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/threshold.rpt $(TOP_SYNTH)/runtime.txt

# CI synthesis: the tile is a black box built from nothing but its RTL's ports, since CI makes no tile
# views. The netlist serves the early sign-off check of the top's constraints.
TOP_CI := $(TOP_DIR)/ci
$(eval $(call content_stamp,$(TOP_CI)/synth.sha,$(TOP_RTL) $(TILE_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl \
    $(RAM_LEF) $(RAM_LIB),$(TOP_SYNTH_SETTINGS)))

$(TOP_CI)/$(TOP).v: $(TOP_CI)/synth.sha
	@mkdir -p $(TOP_CI)
	SYNTH_OUT=$(TOP_CI) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_SOURCES='$(TOP_RTL) $(TILE_RTL)' \
	SYNTH_BLACKBOX=$(TILE) SYNTH_LIBS='$(SLOW_LIBS) $(RAM_LIB)' SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) \
	SYNTH_CELL_LEFS='$(CELL_LEFS) $(RAM_LEF)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MAX_BITS=$(TOP_CLOCK_GATE_MAX_BITS) SYNTH_LEAK_PRICE=$(LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	SYNTH_LATE_DERATE=$(TOP_LATE_DERATE) SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium \
	/usr/bin/time -f 'runtime %e s' -o $(TOP_CI)/runtime.txt \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(TOP_CI)/synth.log 2>&1 || { tail -20 $(TOP_CI)/synth.log; exit 1; }
	@cat $(TOP_CI)/threshold.rpt $(TOP_CI)/runtime.txt

# The tile's global placement as DEF, for the tile's early check in CI; tile-ci makes the database.
TILE_CI_DEF := $(TILE_CI_DIR)/$(TILE)_global_place.def
$(TILE_CI_DEF): $(TILE_RESULTS)/3_3_place_gp.odb $(COMMON_FLOW)/write_def.tcl
	@mkdir -p $(TILE_CI_DIR)
	DEF_DB=$< DEF_OUT=$@ $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(TILE_CI_DIR)/write_def.log 2>&1 \
	    || { tail -5 $(TILE_CI_DIR)/write_def.log; rm -f $@; exit 1; }

.PHONY: top-ci-synth tile-ci-def
top-ci-synth: $(TOP_CI)/$(TOP).v
tile-ci-def: $(TILE_CI_DEF)

# equivalence of the synthesized netlist with the RTL, the line buffers and tiles compared at their pins
# Two clocks need the control rule off, so glitches and crossings are left to sign-off.
TOP_EQ = $(realpath $(BUILD_DIR))/$(TOP)/eqcheck
TOP_EQ_LIBS = $(SLOW_LIBS) $(RAM_LIB) $(TILE_SLOW_LIB)
$(TOP_DIR)/eqcheck/verdict.txt: $(TOP_SYNTH)/$(TOP).v
	rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	cp $(TOP_SYNTH)/$(TOP).v $(TOP_EQ)/in/netlist.v
	cp -r $(TOP_SYNTH)/hints $(TOP_EQ)/in/hints
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(TOP_EQ_LIBS)) --findings $(TOP_EQ)/in/findings.txt \
	    -o $(TOP_EQ)/in/ref.v $(TOP_RTL) > $(TOP_EQ)/ref.log 2>&1
	{ $(PYTHON) $(TOOLS_DIR)/eqcheck_job.py --top $(TOP) --clock clk --clock reg_clk --reference in/ref.v \
	    --netlist in/netlist.v --hints in/hints --threads $(THREADS) $(addprefix --lib ,$(TOP_EQ_LIBS)); \
	    echo "control_rule: off"; } > $(TOP_EQ)/job.yaml
	cd $(TOP_EQ) && /usr/bin/time -f 'runtime %e s' -o runtime.txt $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep Verdict eqcheck.out | tail -1 > verdict.txt; cat verdict.txt runtime.txt; exit $$status

# layout
TOP_ORFS_MAKE = MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_SYNTH)/$(TOP).v TILE_LEF=$(TILE_LEF) TILE_SLOW_LIB=$(TILE_SLOW_LIB) \
    TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_GDS=$(TILE_GDS) TOP_SIZE_MK=$(TOP_DIR)/die_size.mk \
    DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)' CTS_ARGS='$(TOP_CTS_ARGS)' LAYOUT_TOOL_TCL=$(TOOLS_DIR)/nlm_top_layout.tcl \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_DIR)/die_size.mk: $(TOP_FLOW)/config.mk $(TOP_FLOW)/die_size.py $(TILE_LEF) $(RAM_LEF)
	@mkdir -p $(TOP_DIR)
	$(PYTHON) $(TOP_FLOW)/die_size.py --config $(TOP_FLOW)/config.mk --lef $(TILE_LEF) --lef $(RAM_LEF) \
	    --aspect 1.9 --site 0.054 0.27 > $@
	@cat $@

# A new netlist or new constraints restart the flow from its start, since the flow is told to take
# them as old; a stage whose scripts changed loses its results and those of every later stage.
.PHONY: top-layout-inputs
top-layout-inputs: $(TOP_SYNTH)/$(TOP).v $(TOP_DIR)/die_size.mk $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/cts.sha
	@mkdir -p $(TOP_RESULTS)
	@if ! cmp -s $(TOP_SYNTH)/$(TOP).v $(TOP_RESULTS)/1_2_yosys.v || ! cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; then \
	    echo "restart at synthesis"; \
	    rm -f $(TOP_RESULTS)/[1-6]_*; \
	    cp $(TOP_SYNTH)/$(TOP).v $(TOP_RESULTS)/1_2_yosys.v; \
	    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	fi
	@for stage in floorplan:2 place:3 cts:4; do \
	    name=$${stage%:*}; number=$${stage#*:}; \
	    first=$$(ls $(TOP_RESULTS)/$${number}_*.odb 2>/dev/null | head -1); \
	    if [ -n "$$first" ] && [ $(TOP_STAMPS)/$$name.sha -nt $$first ]; then \
	        echo "restart at $$name"; \
	        for later in $$(seq $$number 6); do rm -f $(TOP_RESULTS)/$${later}_*; done; \
	    fi; \
	done

.PHONY: top-synth top-eqcheck top-floorplan top-place top-cts top-route top-ci top-report top-early
top-synth: $(TOP_SYNTH)/$(TOP).v
top-eqcheck: $(TOP_DIR)/eqcheck/verdict.txt

top-floorplan: top-layout-inputs
	$(TOP_ORFS_MAKE) floorplan

top-place: top-layout-inputs
	$(TOP_ORFS_MAKE) place
	DEF_DB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$(TOP_DIR)/$(TOP)_placed.def \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(TOP_DIR)/write_def.log 2>&1

top-cts: top-layout-inputs
	$(TOP_ORFS_MAKE) cts

# Routing to GDS with the tile's GDS merged, then the files that sign-off reads: the final DEF and GDS,
# the power feed points under the bump pads, and a picture of the layout. The timing ECO (eco.mk) runs
# between detailed routing and the fillers, on the top's own cells.
TOP_FINAL := $(TOP_DIR)/final
OPENROAD ?= openroad
TOP_PICTURE_LEFS = $(ASAP7_TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(TILE_LEF)
top-route: top-layout-inputs
	$(TOP_ORFS_MAKE) $(TOP_RESULTS)/5_2_route.odb
	$(call eco_stage,$(TOP_DIR),$(TOP_RESULTS)/5_2_route.odb,$(TOP_SDC),$(SLOW_LIBS) $(RAM_LIB) $(TILE_SLOW_LIB),$(FAST_LIBS) $(RAM_LIB) $(TILE_FAST_LIB),$(TOP_FLOW)/config.mk,$(TOP_LAYOUT_DONT_USE),$(TOP_ECO_SETUP_MARGIN),,,$(TOP_ECO_HOLD_MARGIN))
	$(TOP_ORFS_MAKE) finish
	@mkdir -p $(TOP_FINAL)
	DEF_DB=$(TOP_RESULTS)/6_final.odb DEF_OUT=$(TOP_FINAL)/$(TOP).def.new \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/write_def.tcl > $(TOP_FINAL)/write_def.log 2>&1
	@if cmp -s $(TOP_FINAL)/$(TOP).def.new $(TOP_FINAL)/$(TOP).def && test -s $(TOP_FINAL)/$(TOP).gds; then \
	    rm $(TOP_FINAL)/$(TOP).def.new; echo "final layout of $(TOP) unchanged"; \
	else \
	    mv $(TOP_FINAL)/$(TOP).def.new $(TOP_FINAL)/$(TOP).def; \
	    cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/$(TOP).gds; echo "final layout of $(TOP) written"; \
	fi
	$(PYTHON) $(TOP_FLOW)/bumps.py --def $(TOP_FINAL)/$(TOP).def > $(TOP_FINAL)/$(TOP)_power.toml
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(TOP_FINAL)/$(TOP).def \
	    PICTURE_PNG=$(TOP_FINAL)/$(TOP).png $(OPENROAD) -gui -exit -no_splash $(TOP_FLOW)/picture.tcl \
	    > $(TOP_FINAL)/picture.log 2>&1
	@ls -l $(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP)_power.toml $(TOP_FINAL)/$(TOP).png

# CI: synthesis, floorplan and global placement, then the flow's own checks and the equivalence proof
top-ci: top-layout-inputs top-eqcheck
	$(TOP_ORFS_MAKE) $(TOP_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TOP_SDC) CHECK_LIBS='$(TOP_EQ_LIBS)' \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/ci_checks.tcl 2>&1 | tee $(TOP_DIR)/ci_checks.log
	@tail -1 $(TOP_DIR)/ci_checks.log | grep -q '^checks: pass'

# placed cells by unit, and slow-corner timing at placement
top-report: top-place
	REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_SDC) REPORT_LIBS='$(SLOW_LIBS) $(RAM_LIB) $(TILE_SLOW_LIB)' \
	    $(LAYPNR) -exit -no_init $(TOP_FLOW)/report_place.tcl 2>&1 | tee $(TOP_DIR)/report_place.log

top-early: top-place
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/$(TOP)_placed.def --out $(TOP_DIR)/early

# Hand-off views of the top: timing models in each mode at the slow, typical and fast corners, one
# session each, from the constraints without their driving cells and without the variation, with the
# tile's model of the same mode and corner; the abstract LEF from the func session at SS, and the final
# netlist, parasitics and constraints. The line buffer has a typical view only, which serves every corner.
# top-views-only writes them from the last routed database without make's layout steps.
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEWS_SPEF ?= $(TOP_RESULTS)/6_final.spef
.PHONY: top-views top-views-only
top-views: top-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-views-only
top-views-only:
	rm -rf $(TOP_VIEWS_DIR) && mkdir -p $(TOP_VIEWS_DIR)
	$(call model_constraints,$(TOP_SDC),$(TOP_VIEWS_DIR)/$(TOP)_views.sdc)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in SS) libs='$(SLOW_LIBS)';; TT) libs='$(TYPICAL_LIBS)';; FF) libs='$(FAST_LIBS)';; esac; \
	    tile_lib=$(TILE_VIEWS)/$(TILE)_$${mode}_$$corner.lib; test -s $$tile_lib || { echo "no $$tile_lib"; exit 1; }; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_THREADS=$(THREADS) VIEW_LEF=$$([ $$mode$$corner = funcSS ] && echo 1 || echo 0) \
	    VIEW_LIBS="$$libs $(RAM_LIB) $$tile_lib" VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_VIEWS_SPEF) \
	    VIEW_SDC=$(TOP_VIEWS_DIR)/$(TOP)_views.sdc VIEW_OUT=$(TOP_VIEWS_DIR) \
	    $(LAYPNR) -exit -no_init $(COMMON_FLOW)/views.tcl > $(TOP_VIEWS_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(TOP_VIEWS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    test -s $(TOP_VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib || { echo "no $(TOP)_$${mode}_$$corner.lib"; exit 1; }; \
	done; done
	test -s $(TOP_VIEWS_DIR)/$(TOP).lef
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS_DIR)/$(TOP).v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS_DIR)/$(TOP).spef
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS_DIR)/$(TILE).v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS_DIR)/$(TILE).spef
	@ls -l $(TOP_VIEWS_DIR)
