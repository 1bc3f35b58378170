# DESIGN
export DESIGN_NAME     = rha
export DESIGN_NICKNAME = rha
export PLATFORM        = asap7
export FLOW_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR    := $(abspath $(FLOW_DIR)/..)

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rha.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/rha_func.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The platform bars every scan flop, which would keep repair from sizing the
# swapped ones, and leaves DFFHQx4 free, which has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# FLOORPLAN
# The outline script writes these two files from the netlist's area.
export DIE_AREA            = $(file < $(WORK_HOME)/outline/die_area)
export CORE_AREA           = $(file < $(WORK_HOME)/outline/core_area)
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS  = 0

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# POWER GRID AND PINS
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/release_regions.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/connect_supplies.tcl
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export HOLD_SLACK_MARGIN      = 2

# GLOBAL ROUTE
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_post.tcl

# ECO ROUNDS
# The functional round takes out lane-input delay cells that the extracted
# wires no longer need, and the shift round aligns the lane trees with the
# core's once more.
export ECO_FUNC_LANE_INPUTS = 1
export ECO_SHIFT_REALIGN    = 1
