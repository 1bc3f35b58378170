# REPAIR ON GLOBAL ROUTES
# The stock repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR), so
# that hold repair gets the delay cells and the options of the clock tree
# stage. Each repair is followed by legalization and an incremental route.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67*]
set hold_options {}
if {[file exists $::env(PROJECT_DIR)/tools/hooks/repair.tcl]} {
  source $::env(PROJECT_DIR)/tools/hooks/repair.tcl
}

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 {*}$hold_options
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
