source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# At global route every net is estimated from its routes or guides, the
# released layout's too, so that both sides of a comparison are alike.
# Routed layouts are extracted as the flow's own ECO rounds do.
if {$::env(ECO_TIMING_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  set spef [file rootname $::env(ECO_TIMING_OUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# SLACK PER CORNER
# One line a figure: kind, mode, corner, worst slack in ps and the number of
# endpoints below zero. The hold into bank 5's write data is the released
# layout's closest hold and is listed on its own. The SDC is read again once
# the parasitics are in, because its port budgets follow the clock arrivals.
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
set mode $::env(ECO_TIMING_MODE)
set table [open $::env(ECO_TIMING_OUT) w]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    puts $table [format "%s %s %s %.2f %d" $kind $mode $corner [get_property $worst slack] [llength $failing]]
  }
  set pins [get_pins u_core.u_bank5.u_sram.u_ram/wd_in*]
  if {[llength $pins] == 0} {
    utl::error FLW 941 "no write data pins on bank 5's SRAM"
  }
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1 -sort_by_slack] 0]
  puts $table [format "hold_bank5_write_data %s %s %.2f 0" $mode $corner [get_property $path slack]]
}
close $table
