# TIMING WITH THE TREE
# The SDC is read again with the tree built, so that the port budgets count
# from the clock arrivals as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# The platform bars every *xp* cell, the delay cells HB1xp67 to HB4xp67 among
# them. Hold repair gets the delay cells back, which cut the hold cells after
# the tree from about 2,050 to 1,260.
unset_dont_use [get_lib_cells */HB*xp67*]
set hold_options {}
if {[file exists $::env(PROJECT_DIR)/tools/hooks/repair.tcl]} {
  source $::env(PROJECT_DIR)/tools/hooks/repair.tcl
}
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 {*}$hold_options
detailed_placement
global_connect
