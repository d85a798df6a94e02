# nlm_top layout settings, by stage of the flow

export DESIGN_NAME     = nlm_top
export DESIGN_NICKNAME = nlm_top
export PLATFORM        = asap7

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# netlist, constraints and macro views
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/nlm_top/synth/nlm_top.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/nlm_top.sdc
export CONSTRAINTS_SDC      = $(SDC_FILE)

TILE_VIEWS    ?= $(PROJECT_ROOT)/build/nlm_tile/views
TILE_LEF      ?= $(TILE_VIEWS)/nlm_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/nlm_tile_func_SS.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/nlm_tile_func_FF.lib
TILE_GDS      ?= $(PROJECT_ROOT)/build/nlm_tile/final/nlm_tile.gds
RAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB) $(TILE_SLOW_LIB)
export ADDITIONAL_GDS  = $(TILE_GDS)

# corners
export ASAP7_USE_VT   ?= RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_FAST_LIB)

# floorplan
# die_size.py sizes the die from the tile and line-buffer views around these channels and margins
# (um), at about 2:1, into the file that TOP_SIZE_MK names.
export DIE_MARGIN   = 1.08
export SPINE_HEIGHT = 80
export EDGE_MARGIN  = 5
export END_MARGIN   = 3
export BUFFER_GAP   = 10
export TILE_CHANNEL = 10
export PIN_CHANNEL  = 8
include $(TOP_SIZE_MK)
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO  = 0 0
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export SCAN_SWAP_TCL     ?= $(PROJECT_ROOT)/flow/common/scan_swap_macros.tcl

# placement
# Scan chains are stitched after the first global placement. A tile chain counts as a quarter of the
# routed tile's scan flops when the chains are balanced.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
TILE_NETLIST ?= $(PROJECT_ROOT)/build/nlm_tile/orfs/results/asap7/nlm_tile/base/6_final.v
export TILE_CHAIN_FLOPS     ?= $(shell awk '/^ *SDFH/ {n++} END {print int((n + 3) / 4)}' $(TILE_NETLIST))
export SCAN_BUFFER_CELL      = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# clock tree
# Port budgets count from the built tree, so the constraints are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
# Hold is repaired once, after the tree on propagated clocks, with 10 ps of margin for the step from
# placement estimates to the routed extraction.
export HOLD_SLACK_MARGIN      = 10
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/global_route_setup.tcl
export PORT_CLOCK_TCL         = $(TOP_FLOW)/port_clock.tcl
# Leaves more than 4 ps off the mean arrival on placement's estimates are sized back towards it.
export CLOCK_BALANCE_TCL      = $(TOP_FLOW)/clock_balance.tcl
export CLOCK_BALANCE_TOLERANCE = 4
export CLOCK_BALANCE_MAX_SLEW  = 60
# Each scan chain starts at the earliest-clocked flop near its scan_in port, to save hold buffers on
# the first hop.
export SCAN_FIRST_NEAR_PORT   = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(TOP_FLOW)/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/buffer_pin_stubs.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl
