proc fail_to_run {message} {
  puts "FAIL $message"
  exit 1
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail_to_run "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail_to_run "$variable $::env($variable) cannot be read"
  }
  return $::env($variable)
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform_dir [setting PLATFORM_DIR $flow_home/platforms/asap7]
set layout [required_file LAYOUT]
set mode [setting MODE func]
set corner [setting CORNER slow]
# SDC_func or SDC_shift names another grade's constraints for one mode.
set sdc_file [setting SDC [setting SDC_$mode $project_dir/constraints/rha_$mode.sdc]]
if {![file readable $sdc_file]} {
  fail_to_run "constraints $sdc_file cannot be read"
}

# LIBRARIES
set library_dir $platform_dir/lib/NLDM
switch $corner {
  slow { set corner_tag SS }
  fast { set corner_tag FF }
  default { fail_to_run "corner $corner is neither slow nor fast" }
}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]
    if {[llength $found] == 0} {
      fail_to_run "no $group $vt $corner_tag Liberty under $library_dir"
    }
    lappend libraries [lindex [lsort $found] 0]
  }
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
# The SRAM views are typical only and serve both corners, with the SDC's 10% derate.
lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeram_256x128.lib
foreach library $libraries {
  if {![file readable $library]} {
    fail_to_run "Liberty $library cannot be read"
  }
  read_liberty $library
}

# LAYOUT
# A database can be given only to a program that reads its revision, so the
# make targets pass a DEF.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_to_run "$layout holds no design"
}

# A cell with signal pins and no Liberty view would drop out of every path.
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[sta::find_liberty_cell [$master getName]] ne "NULL"} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend unmodelled [$master getName]
      break
    }
  }
}
if {[llength $unmodelled] > 0} {
  fail_to_run "[llength $unmodelled] cells have no Liberty view, such as [lsort -unique [lrange $unmodelled 0 20]]"
}

# CONSTRAINTS
# Clock-path transition limits are recorded as the SDC sets them, because the
# timer keeps no per-clock list to read back.
set ::clock_tree_built 1
set ::clock_path_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    foreach clock $objects {
      set name [expr {[catch {get_name $clock} text] ? $clock : $text}]
      lappend ::clock_path_slew_limits $name $value
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The timer passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode scan_en is left free. It reaches no clock mux select.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# Without a SPEF the wires are estimated from placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail_to_run "SPEF $::env(SPEF) cannot be read"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "layout [file tail $layout], mode $mode, corner $corner, parasitics $parasitics"

# CLOCK NETWORK
# A register clock pin is a sink unless its cell drives the clock on (a clock gate).
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Latency of the edge that a rising-edge sink takes. Behind an odd number of
# inversions that is the clock's falling edge.
proc sink_latency {pin clock} {
  set scale [expr {[get_property $clock period] / [$clock period]}]
  lassign [lmap edge [$clock waveform] {expr {$edge * $scale}}] rise_edge fall_edge
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || abs($rise) > 1e20 || ![string is double -strict $fall] || abs($fall) > 1e20} {
    return ""
  }
  if {$rise <= $fall} {
    return [expr {$rise - $rise_edge}]
  }
  return [expr {$rise - $fall_edge}]
}
