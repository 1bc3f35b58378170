source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/scan_branches.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set muxes [scan_clock_muxes $block]
set scan_net [[$block findBTerm scan_clk] getNet]
dict for {domain mux} $muxes {
  $mux setDoNotTouch 0
  [$mux findITerm B1] disconnect
  $mux setDoNotTouch 1
}

# SPINE
# scan_clk enters at the west end beside the core's mux, which it drives
# directly. A strong buffer there starts a spine east along the north band,
# with one more under lane 1 and one under lane 3, so that the far lane is
# reached through as few cells as possible. Lane 0 branches off at the west
# end and lane 2 under lane 1. Each branch carries the delay stages that line
# its lane's tree up with the core's.
set ::scan_clock_spine {}
lassign [scan_centre [dict get $muxes core]] x y
set entry [scan_clock_cell $block BUFx16f_ASAP7_75t_SL scan_clock_entry [expr {$x + 2 * $dbu}] $y $scan_net]
lassign [scan_centre [dict get $muxes lane1]] x y
set middle [scan_clock_cell $block BUFx16f_ASAP7_75t_SL scan_clock_middle $x [expr {$y - 2 * $dbu}] $entry]
lassign [scan_centre [dict get $muxes lane3]] x y
set far [scan_clock_cell $block BUFx16f_ASAP7_75t_SL scan_clock_far $x [expr {$y - 2 * $dbu}] $middle]
lappend ::scan_clock_spine [$entry getName] [$middle getName] [$far getName]
foreach {domain source} [list core $scan_net lane0 $entry lane1 $middle lane2 $middle lane3 $far] {
  set mux [dict get $muxes $domain]
  $mux setDoNotTouch 0
  [$mux findITerm B1] connect $source
  $mux setDoNotTouch 1
}

if {[file exists $::env(PROJECT_DIR)/tools/hooks/scan_clock.tcl]} {
  source $::env(PROJECT_DIR)/tools/hooks/scan_clock.tcl
}

# BRANCHES
# The chains are rebuilt until no lane's mean sink arrival can come nearer to
# the core's by a stage. The routed design is aligned again in the shift ECO.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set means [scan_branch_means $muxes]
  scan_branch_report "round $round" $muxes $means
  set counts [scan_branch_counts $muxes $means [scan_stage_delay $muxes]]
  set changed 0
  dict for {domain mux} $muxes {
    if {[dict get $counts $domain] != [llength [lindex [scan_branch_stages $mux] 1]]} {
      scan_branch_rebuild $block $domain $mux [dict get $counts $domain] $::scan_stage_master
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# SHIFT HOLD
# The flow's other steps time the functional mode only, so hold in shift mode
# is repaired here, with the same margin and cells.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67*]
set hold_options {}
if {[file exists $::env(PROJECT_DIR)/tools/hooks/repair.tcl]} {
  source $::env(PROJECT_DIR)/tools/hooks/repair.tcl
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options
detailed_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/4_2_scan_clock.odb
