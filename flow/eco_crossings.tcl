# Shift-mode hold of the lane-to-core crossings, on the routed database.
# In shift mode scan_clk reaches the lane trees and the core tree through their
# own clock muxes, and the paths from a lane's registers into the core side's
# synchronizer first stages and lane words are timed for hold between the two
# trees. Sign-off's extraction reads the core trunk about 10 ps slower at FF
# than the flow's does, so those paths keep that much more hold uncertainty
# here (ECO_CROSSING_GAP, in ps), on their capture pins alone, and the flow's
# repair takes them to the margin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {} {
  set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

set crossing_gap [expr {[info exists ::env(ECO_CROSSING_GAP)] ? $::env(ECO_CROSSING_GAP) : 10.0}]
set hold_margin 5.0
proc constrain {} {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set captures [get_pins {u_lane*.u_wr_gray_sync.sync_stage1*/CLK u_lane*.u_overflow_sync.sync_stage1*/CLK
    u_lane*.u_running_sync.sync_stage1*/CLK u_lane*.word[*]*/CLK}]
  set_clock_uncertainty -hold [expr {10.0 + $::crossing_gap}] $captures
  return [llength $captures]
}

proc crossing_report {label} {
  set ends [get_pins {u_lane*.u_wr_gray_sync.sync_stage1*/D u_lane*.u_overflow_sync.sync_stage1*/D
    u_lane*.u_running_sync.sync_stage1*/D u_lane*.word[*]*/D}]
  set paths [find_timing_paths -path_delay min -corner fast -to $ends -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $::hold_margin]
  set worst [lindex [find_timing_paths -path_delay min -corner fast -to $ends -group_path_count 1 -sort_by_slack] 0]
  set all [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
  set setup [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco crossings %s: %d crossing endpoints below %.0f ps at fast, worst %.1f ps with the gap; worst hold %.1f ps, setup at slow %.1f ps" \
    $label [llength $paths] $::hold_margin [get_property $worst slack] [get_property $all slack] [get_property $setup slack]]
  return [llength $paths]
}

# BEFORE
extract
puts "eco crossings: [constrain] capture pins get $crossing_gap ps more hold uncertainty"
set failing [crossing_report before]

# REPAIR
# Fillers out, hold repair with the flow's delay cells, legalization, the
# touched nets routed again, fillers back, and new parasitics.
if {$failing > 0} {
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */HB*xp67*]
  set hold_options {}
  if {[file exists $::env(PROJECT_DIR)/tools/hooks/repair.tcl]} {
    source $::env(PROJECT_DIR)/tools/hooks/repair.tcl
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  detailed_placement
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
  detailed_route -output_drc $report -verbose 1
  if {[file exists $report] && [regexp {violation type} [exec cat $report]]} {
    utl::error FLW 895 "the crossing ECO's detailed route left violations, see $report"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  constrain
  if {[crossing_report after] > 0} {
    utl::error FLW 896 "crossing endpoints still miss the hold margin after repair"
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
