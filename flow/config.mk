# ============================================================================
# config.mk : layout settings of window_fetch, by stage of the flow
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

include $(FLOW_DIR)/kit.mk
include $(ROOT_DIR)/tools/tools.mk

export DESIGN_NAME         = window_fetch
export DESIGN_NICKNAME     = window_fetch
export PLATFORM            = ihp-sg13g2

export OPENROAD_EXE        = $(FLOW_OPENROAD_EXE)
export NUM_CORES           = 8
export OR_SEED             = 1
export PNR_SEED            = 1

# The constraints are read again after the clock tree, under a name that the
# flow keeps to the end.
export SDC_FILE            = $(ROOT_DIR)/constraints/flow.sdc
export WINDOW_FETCH_SDC    = $(SDC_FILE)

# scan_en gates the clock ahead of the port budgets' reference pin, where the
# stock metrics reports never end.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
export FAST_LIB_FILES      = $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)
export LIB_FILES           = $(KIT_CELL_TYP_LIB) $(KIT_MACRO_TYP_LIBS)
export ADDITIONAL_LEFS     = $(KIT_MACRO_LEFS)
export ADDITIONAL_GDS      = $(KIT_MACRO_GDS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WINDOW_FETCH_BUILD)/synth/window_fetch.v

# Synthesis builds buffer trees for the layout to rebuild by place.
export REMOVE_ABC_BUFFERS  = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 3:2 die; the 20 um margin holds the supply ring.
export DIE_AREA             = 0 0 2640 1760
export CORE_AREA            = 20.16 22.68 2619.84 1735.02

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = Metal3 Metal5
export IO_PLACER_V                   = Metal2 Metal4

export PLACE_DENSITY                 = 0.50
export GPL_ROUTABILITY_DRIVEN        = 1

# Timing-driven placement removes every buffer first, the scan_en tree too.
export GPL_TIMING_DRIVEN             = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree settings live in cts.mk, so that a change there restarts the flow at
# the tree.
include $(FLOW_DIR)/cts.mk

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# SRAM inputs need up to 1.05 ns of hold at the slow corner.
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# Layers and capacities for global routing, and its routes for the
# congestion map
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl

# Fill cells go in after antenna repair and before detailed routing, which
# then routes around them. The router cures the antennas that remain by
# bridges, so no diodes follow into the filled rows.
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_DIR)/fill.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Decap cells break rule M1.b, so rows are filled with fill cells alone.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
