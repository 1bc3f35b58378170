source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_2_place.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# The nets whose pins changed are reconnected inside the incremental session,
# so that the router takes them as edited there. It then drops the wires that
# no longer serve and routes the new pins, and the rest of each net keeps its
# wiring. Destroying their whole wires instead rerouted long nets such as
# one past bank 5's SRAM clock tap, and the extra coupling cost that SRAM's
# write data hold 0.04 ps at the fast corner.
set names [split [string trim [read [set handle [open $::env(ECO_LIST_DIR)/nets_touched.txt]]]] "\n"]
close $handle
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "touched net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_3_congestion.rpt
puts "eco global route: [llength $names] nets routed again, $rerouted of them with wires"

set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 952 "nets without a global route: [join $unrouted]"
}

orfs_write_db $::env(RESULTS_DIR)/eco_3_grt.odb
