source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scan_branches.tcl
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(ECO_SDC)]]

define_process_corner -ext_model_index 0 X
proc extract {} {
  set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Hold is held 5 ps above zero here, because sign-off's extraction read up to
# 5.5 ps less hold slack than this one on the same layout.
set ::hold_margin 5.0
proc misses {kind corner} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max [expr {$kind eq "min" ? $::hold_margin : 0}]]
  set worst [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [list [llength $ends] [get_property $worst slack]]
}

proc report_misses {label} {
  set total 0
  foreach {kind corner} {max slow max fast min slow min fast} {
    lassign [misses $kind $corner] count worst
    puts [format "eco %s: %s at %s, worst slack %.1f ps, %d endpoints below the margin" $label \
      [expr {$kind eq "max" ? "setup" : "hold"}] $corner $worst $count]
    incr total $count
  }
  return $total
}

# An edit of the routed design: fillers out, the edit, legalization, the
# touched nets routed again, fillers back, and new parasitics.
proc edit_round {edit} {
  remove_fillers
  global_route -start_incremental
  uplevel 1 $edit
  detailed_placement
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
  detailed_route -output_drc $report -verbose 1
  if {[file exists $report] && [regexp {violation type} [exec cat $report]]} {
    utl::error FLW 891 "the ECO's detailed route left violations, see $report"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
}

# The SDC is read again once the wires are extracted, because its port
# budgets take the register nearest the mean clock arrival as it stands then.
extract
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set failing [report_misses "$mode before"]

# LANE INPUT DELAY CELLS
# Lane-input hold was repaired on estimated wires, which put the lane trees
# about 20 ps later than extraction does, so most bits got a delay cell too
# many. A cell goes where the bit keeps the margin and 2 ps more at both
# corners without it.
proc hold_points {pin corner} {
  set path [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [list [get_property $path slack] $arrivals]
}

proc lane_input_cells {block port} {
  set cells {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return [list $cells ""]
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      return [list $cells "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"]
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# A round does only what its settings ask for, unset meaning off.
proc eco_setting {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}
set round $::env(ECO_ROUND)

if {$round eq "func" && [eco_setting ECO_FUNC_LANE_INPUTS]} {
  set spare {}
  foreach bterm [$block getBTerms] {
    if {![string match lane*_data* [$bterm getName]]} {
      continue
    }
    lassign [lane_input_cells $block [$bterm getName]] cells endpoint
    if {[llength $cells] == 0 || $endpoint eq ""} {
      continue
    }
    lassign [hold_points $endpoint slow] slow_slack slow_arrivals
    lassign [hold_points $endpoint fast] fast_slack fast_arrivals
    set best ""
    set best_delay 0.0
    foreach inst $cells {
      set name [$inst getName]
      set slow_delay [expr {[dict get $slow_arrivals $name/Y] - [dict get $slow_arrivals $name/A]}]
      set fast_delay [expr {[dict get $fast_arrivals $name/Y] - [dict get $fast_arrivals $name/A]}]
      if {$slow_slack - $slow_delay >= $::hold_margin + 2 && $fast_slack - $fast_delay >= $::hold_margin + 2 \
          && $slow_delay > $best_delay} {
        set best $inst
        set best_delay $slow_delay
      }
    }
    if {$best ne ""} {
      lappend spare $best
    }
  }
  puts "eco: [llength $spare] lane input delay cells are spare"
  if {[llength $spare]} {
    edit_round {
      foreach inst $spare {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
    set failing [report_misses "$mode lane inputs"]
  }
}

# SCAN CLOCK BRANCHES
# The branches were set on estimated wires. On the extracted ones each lane's
# tree is brought to the core's mean arrival again, one rebuild at most.
if {$round eq "shift" && [eco_setting ECO_SHIFT_REALIGN]} {
  set muxes [scan_clock_muxes $block]
  set means [scan_branch_means $muxes]
  scan_branch_report "routed" $muxes $means
  set counts [scan_branch_counts $muxes $means [scan_stage_delay $muxes]]
  set changed {}
  dict for {domain mux} $muxes {
    if {[dict get $counts $domain] != [llength [lindex [scan_branch_stages $mux] 1]]} {
      lappend changed $domain
    }
  }
  if {[llength $changed]} {
    edit_round {
      foreach domain $changed {
        scan_branch_rebuild $block $domain [dict get $muxes $domain] [dict get $counts $domain] $::scan_stage_master
      }
    }
    scan_branch_report "realigned" $muxes [scan_branch_means $muxes]
    set failing [report_misses "$mode realigned"]
  }
}

# REPAIR
# What still fails on the extracted wires is repaired with the delay cells and
# options of the earlier stages.
if {$failing > 0} {
  edit_round {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells */HB*xp67*]
    set hold_options {}
    if {[file exists $::env(PROJECT_DIR)/tools/hooks/repair.tcl]} {
      source $::env(PROJECT_DIR)/tools/hooks/repair.tcl
    }
    repair_timing -setup_margin 0 -hold_margin $::hold_margin {*}$hold_options
  }
  report_misses "$mode after"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
