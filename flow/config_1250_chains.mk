# BALANCED SCAN CHAINS
# Release 2.0's settings, with the twelve chains balanced across the clock
# trees. The build folder, netlist and SDC come from make's command line
# (mk/g1250_chains.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))config_1250.mk

# PLACEMENT
# The release 2.0 stitch runs first, then the lane segments move into the
# core chains with a lock-up latch at each change of tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch_chains.tcl
export SCAN_MAX_CHAIN_FLOPS  = 1200
export SCAN_MAX_TREE_CHANGES = 2
export SCAN_LOCKUP_CELL      = DLLx1_ASAP7_75t_R
# Each latch goes beside its launching flop, the rows beyond the spares'
# reach are blocked (the distance bound of flow/spares.toml), then the spare
# islands are placed as in release 2.0.
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/lockup_place.tcl
export SPARE_REACH_UM        = 55.0
# The routes between the logic above the SRAM row and the banks' pin edges
# overflowed global routing at the row's top edge in release 2.0.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/sram_row_top.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_row_release.tcl

# ECO ROUNDS
export ECO_FUNC_LANE_INPUTS = 1
# Sign-off's extraction gives the core trunk's long M6 run as one resistor
# with its coupling at the far end, which puts the core's capture clocks about
# 9 ps later at FF than the flow's extraction does. The measured loss of
# crossing hold on release 2.0's layout was 11.0 ps.
export ECO_CROSSING_GAP = 11.0
