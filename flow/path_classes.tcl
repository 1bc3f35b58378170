# Worst setup slack at SS and hold slack at FF for each class of path, with
# placement parasitics on a placed database or the extracted ones on a final
# database. PATH_STAGE is placed or final; PATH_CLASSES_OUT names the table.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(PATH_STAGE) eq "placed"} {
  load_design 3_place.odb 3_place.sdc
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# CLASSES
# Each class is a -from and a -to list; an empty list leaves that side open.
set classes [list \
  "bank loop"      [get_cells -quiet {u_core.u_bank*.stage* u_core.u_bank*.read_* u_core.u_bank*.write_*}] [get_cells -quiet {u_core.u_bank*.*}] \
  "SRAM read"      [get_cells -quiet {u_core.u_bank*.u_sram.u_ram u_core.u_collect.u_queue.u_ram}] {} \
  "SRAM inputs"    {} [get_cells -quiet {u_core.u_bank*.u_sram.u_ram u_core.u_collect.u_queue.u_ram}] \
  "lane read mux"  {} [get_cells -quiet {u_lane*.word[*]*}] \
  "res_ready in"   [get_ports res_ready] {} \
  "res_* out"      {} [get_ports {res_data* res_valid}] \
  "Gray buses"     {} [get_cells -quiet {u_lane*.u_wr_gray_sync.sync_stage1* u_lane*.u_rd_gray_sync.sync_stage1*}] \
  "lane inputs"    [get_ports {lane*_data*}] {} \
  "any"            {} {}]

proc worst {kind corner from to} {
  set args [list -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $from]} { lappend args -from $from }
  if {[llength $to]} { lappend args -to $to }
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return [list "" "none" ""]
  }
  set path [lindex $paths 0]
  return [list [format "%.1f" [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(PATH_CLASSES_OUT) w]
puts $out [format "%-14s %9s %9s  %s" class "setup SS" "hold FF" "worst setup path"]
foreach {name from to} $classes {
  lassign [worst max slow $from $to] setup start end
  lassign [worst min fast $from $to] hold
  puts $out [format "%-14s %9s %9s  %s -> %s" $name $setup $hold $start $end]
}
close $out
puts [exec cat $::env(PATH_CLASSES_OUT)]
