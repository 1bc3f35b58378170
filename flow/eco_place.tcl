source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_1_cones.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN PLACEMENT
# The fillers are listed before they go, so that the fill stage can put back
# every one that no new cell covers. Every placed cell is locked, so that
# legalization moves only the new ones, and is set back to PLACED afterwards.
set list_file [open $::env(ECO_LIST_DIR)/fillers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    puts $list_file "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
close $list_file
remove_fillers
set new {}
set locked {}
foreach inst [$block getInsts] {
  switch [$inst getPlacementStatus] {
    NONE -
    UNPLACED {
      lappend new $inst
    }
    PLACED {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
puts "eco place: [llength $new] new cells, [llength $locked] cells locked"

# START POINTS
# A new cell starts at the centroid of the pins it connects to: the driver
# of each of its inputs and the loads of its output. Cells between new cells
# follow their neighbours over a few rounds.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set neighbours [dict create]
foreach inst $new {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend points [list inst [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [list bterm $bterm]
    }
  }
  dict set neighbours $inst $points
}

set position [dict create]
foreach inst $new {
  dict set position $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new {
    set x 0.0
    set y 0.0
    set count 0
    foreach point [dict get $neighbours $inst] {
      lassign $point kind object
      if {$kind eq "bterm"} {
        set xy [bterm_center $object]
      } elseif {[dict exists $position $object]} {
        set xy [dict get $position $object]
      } else {
        set xy [inst_center $object]
      }
      if {[llength $xy] == 2} {
        set x [expr {$x + [lindex $xy 0]}]
        set y [expr {$y + [lindex $xy 1]}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}

foreach inst $new {
  set xy [dict get $position $inst]
  if {[llength $xy] != 2} {
    utl::error FLW 931 "[$inst getName] has no placed neighbour"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
proc legalize {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize $locked
set moved 0.0
foreach inst $new {
  set xy [dict get $position $inst]
  lassign [inst_center $inst] x y
  set moved [expr {max($moved, (abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])) / double($dbu))}]
}
puts [format "eco place: largest move from a start point %.2f um" $moved]

# LIMITS OF THE NEW NETS
# Slew, load and fanout are checked on the nets that the new cells drive or
# read.
estimate_parasitics -placement
set nets {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}
set report $::env(REPORTS_DIR)/eco_2_limits.rpt
file delete $report
foreach name $nets {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $name] >> $report
}
set violations [regexp -all -line {VIOLATED} [read [set handle [open $report]]]]
close $handle
puts "eco place: [llength $nets] nets checked, $violations limit violations (see $report)"
if {$violations} {
  utl::error FLW 932 "nets of the new cells break their limits, see $report"
}

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
