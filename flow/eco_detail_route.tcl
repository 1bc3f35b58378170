source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_3_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The router goes on from the wires that the global route stage left, and
# routes only what is missing. A violation left at the end stops the stage.
set report $::env(REPORTS_DIR)/eco_4_route_drc.rpt
file delete $report
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again, so each repair is
# followed by another detailed route.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_4_antennas.log]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "eco detailed route: $antennas antenna violations, repair round $round"
  repair_antennas
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_4_antennas.log]
}
if {$antennas > 0} {
  utl::error FLW 961 "$antennas antenna violations left, see $::env(REPORTS_DIR)/eco_4_antennas.log"
}

set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 962 "$faults wiring faults after the detailed route"
}

orfs_write_db $::env(RESULTS_DIR)/eco_4_route.odb
