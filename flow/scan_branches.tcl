set ::scan_stage_master BUFx2_ASAP7_75t_SL

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_clock_muxes {block} {
  set muxes [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_clock_mux_(core|lane[0-3])[./]u_mux$} $name -> domain]} {
      dict set muxes $domain $inst
    }
  }
  if {[dict size $muxes] != 5} {
    utl::error FLW 881 "expected five clock muxes, found [dict size $muxes]"
  }
  return $muxes
}

proc scan_clock_cell {block master_name name x y input_net} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# Register and SRAM clock pins behind a mux, found through buffers and gates.
proc scan_clock_sinks {mux} {
  set sinks {}
  set queue [list [[$mux findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match ICG* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^BUF} $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# The delay stages between a branch's source and its mux, source side first.
proc scan_branch_stages {mux} {
  set stages {}
  set net [[$mux findITerm B1] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match scan_clock_*_delay_* [[$driver getInst] getName]]} {
      break
    }
    set stages [linsert $stages 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $stages]
}

# Replaces the delay stages of one branch by count new ones, set in a row
# 1 um apart ending at the mux. The spine buffer drives the branch's long
# wire, so each stage drives a short one and all stages have one delay.
proc scan_branch_rebuild {block domain mux count master} {
  lassign [scan_branch_stages $mux] source stages
  $mux setDoNotTouch 0
  foreach inst $stages {
    $inst setDoNotTouch 0
  }
  foreach inst $stages {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set target [$mux findITerm B1]
  if {[$target getNet] ne "NULL"} {
    $target disconnect
  }
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [scan_centre $mux] x0 y0
  } else {
    lassign [scan_centre [$driver getInst]] x0 y0
  }
  lassign [scan_centre $mux] x1 y1
  set length [expr {max(1.0, hypot($x1 - $x0, $y1 - $y0))}]
  set step [expr {[[$mux getBlock] getDbUnitsPerMicron] / $length}]
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    set back [expr {min(1.0, ($count - $stage) * $step)}]
    set net [scan_clock_cell $block $master scan_clock_${domain}_delay_$stage [expr {round($x1 - $back * ($x1 - $x0))}] \
      [expr {round($y1 - $back * ($y1 - $y0))}] $net]
  }
  $target connect $net
  $mux setDoNotTouch 1
}

# Mean sink arrival of each tree and the stage counts of its branch. The core's
# branch carries no stages, and every lane's branch is given the stages that
# bring its tree's mean nearest to the core's.
proc scan_branch_means {muxes} {
  set means [dict create]
  dict for {domain mux} $muxes {
    set total 0.0
    set pins [scan_clock_sinks $mux]
    foreach pin $pins {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    dict set means $domain [expr {$total / [llength $pins]}]
  }
  return $means
}

proc scan_branch_counts {muxes means stage_delay} {
  set counts [dict create]
  set target [dict get $means core]
  dict for {domain mux} $muxes {
    set count [llength [lindex [scan_branch_stages $mux] 1]]
    if {$domain ne "core"} {
      set count [expr {max(0, $count + round(($target - [dict get $means $domain]) / $stage_delay))}]
    }
    dict set counts $domain $count
  }
  return $counts
}

# The delay of one stage, measured on the branches that have stages.
proc scan_stage_delay {muxes} {
  set delays {}
  dict for {domain mux} $muxes {
    set stages [lindex [scan_branch_stages $mux] 1]
    if {[llength $stages]} {
      set first [get_property [get_pins [[lindex $stages 0] getName]/A] arrival_max_rise]
      set last [get_property [get_pins [[lindex $stages end] getName]/Y] arrival_max_rise]
      lappend delays [expr {($last - $first) / [llength $stages]}]
    }
  }
  if {[llength $delays] == 0} {
    return 13.0
  }
  return [expr {[::tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc scan_branch_report {label muxes means} {
  set line "scan clock $label:"
  dict for {domain mux} $muxes {
    append line [format " %s %.1f ps (%d stages)" $domain [dict get $means $domain] \
      [llength [lindex [scan_branch_stages $mux] 1]]]
  }
  puts $line
}
