# nlm_tile layout settings for OpenROAD-flow-scripts
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/nlm_tile
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = nlm_tile
export DESIGN_NICKNAME = nlm_tile
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/nlm_tile.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# libraries and corners
# RVT comes first, so flops, taps and clock buffers are RVT. SLVT is read for the cells that synthesis chose,
# and the dont-use list keeps repair from adding more.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The core size comes from the synthesized area with scan flops, at 58% and 1.4 high to 1 wide.
include $(FLOORPLAN_SIZE_MK)

# The pin script runs from FOOTPRINT_TCL, right after the tracks are made, so the flow places no pins itself.
export FOOTPRINT_TCL = $(TILE_FLOW)/footprint.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/taps.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_BUFFER_CELL = $(word 1,$(MIN_BUF_CELL_AND_PORTS))

# clock tree and repair (margins in ps)
# Repair after the tree waits for the hook, which reads the constraints again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
# Hold is repaired once, after the tree on propagated clocks, with 10 ps of margin for the step from
# placement estimates to the routed extraction and for the flat timing, where hold inside a tile reads a
# few ps worse than in the tile alone.
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/global_route_setup.tcl
export SETUP_SLACK_MARGIN = 0
