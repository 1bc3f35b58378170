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

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]
set layout [required_file LAYOUT]
set spef [required_file SPEF]
set source_sdc [required_file SDC]
set stream [open $source_sdc]
set source_text [read $stream]
close $stream
if {![info exists ::env(HANDOFF_SDC)] || $::env(HANDOFF_SDC) eq ""} {
  fail_to_run "HANDOFF_SDC is not set"
}
set output $::env(HANDOFF_SDC)

# CORNERS
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    fail_to_run "$variable is not set"
  }
  foreach library $::env($variable) {
    if {![file readable $library]} {
      fail_to_run "Liberty $library cannot be read"
    }
    read_liberty -corner $corner $library
  }
}

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $layout
if {[ord::get_db_block] eq "NULL"} {
  fail_to_run "$layout holds no design"
}

# PARASITICS
# The reference pins are chosen while the SDC is read, so the clock wires must
# be extracted by then. The kit has one extraction set for both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $source_sdc

# WRITE
set_cmd_units -time ps -capacitance fF
set body $output.body
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 3 $body
set stream [open $body]
set written [read $stream]
close $stream
file delete $body

# Both corners hold a fakeram library of the same name, so each macro derate is
# written twice. The second copy is dropped. The writer's own comments go, and a
# driving cell loses its library name, which would tie the file to one corner.
# OpenSTA lets a clock gate whose SE is held at 1 pass only falling edges, which
# leaves the registers behind it untimed, so scan_en is written without its case
# analysis.
set free_scan_en "set_case_analysis 1 \[get_ports {scan_en}\]"
set scan_en_freed 0
set seen [dict create]
set kept {}
foreach line [split $written \n] {
  if {[string match "#*" $line]} {
    continue
  }
  if {$line eq $free_scan_en} {
    set scan_en_freed 1
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set text [join $kept \n]

# REFERENCE PINS
set references [dict create]
set referenced_delays 0
set plain_delays 0
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
    incr referenced_delays
  } else {
    incr plain_delays
  }
}
if {[regexp {at_mean_arrival} $source_text] && [dict size $references] == 0} {
  fail_to_run "the written SDC has no port delay with a reference pin"
}

set comments {}
foreach clock [lsort [dict keys $references]] {
  set pins [dict get $references $clock]
  if {[dict size $pins] != 1} {
    fail_to_run "$clock has [dict size $pins] reference pins: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  set means {}
  foreach corner {slow fast} {
    lappend means [format %.1f [mean_clock_arrival $clock $corner]]
  }
  lappend comments [format "# %-9s %-50s %7s ps at slow, %7s ps at fast" $clock $pin {*}$means]
  puts [format "reference %-9s %s, mean arrival %s ps at slow and %s ps at fast" $clock $pin {*}$means]
}

# CONTENT
# The exceptions, modes and macro derates of the source must all come through.
set counts [dict create]
foreach {name source_pattern written_pattern} {
  "latency-free max delays" {set_max_delay[^\n]*-ignore_clock_latency} {set_max_delay -ignore_clock_latency}
  "hold false paths" {set_false_path -hold} {set_false_path -hold}
  "case analysis" {set_case_analysis} {set_case_analysis}
  "library cell derates" {set_timing_derate[^\n]*get_lib_cells} {set_timing_derate[^\n]*get_lib_cells}
  "clock uncertainties" {set_clock_uncertainty} {set_clock_uncertainty}
  "driving cells" {set_driving_cell} {set_driving_cell}
  "output loads" {set_load} {set_load}
  "propagated clocks" {set_propagated_clock} {set_propagated_clock}
} {
  set found [regexp -all -- $written_pattern $text]
  dict set counts $name $found
  if {[regexp -- $source_pattern $source_text] && $found == 0} {
    fail_to_run "the written SDC lost the source's $name"
  }
}
dict for {name count} $counts {
  puts [format "%-24s %5d lines" $name $count]
}
puts [format "%-24s %5d lines" "port delays, referenced" $referenced_delays]
puts [format "%-24s %5d lines" "port delays, at the pin" $plain_delays]

set stream [open $output w]
set source_name [file join [file tail [file dirname $source_sdc]] [file tail $source_sdc]]
puts $stream "# Generated by scripts/handoff_sdc.tcl from $source_name on [file tail $layout] and [file tail $spef]. Do not edit."
puts $stream "# Times are in ps and capacitances in fF, as in the ASAP7 standard-cell Liberty."
if {[llength $comments]} {
  puts $stream "# Each clock's port delays count from the register clock pin nearest its mean clock arrival:"
  puts $stream [format "# %-9s %-50s %s" clock "reference pin" "mean clock arrival"]
  puts $stream [join $comments \n]
}
if {$scan_en_freed} {
  puts $stream "# scan_en is left free because OpenSTA passes no rising edge through a clock gate whose SE is held at 1, and it reaches only SE pins, so only its own paths to them are added."
}
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $text
close $stream
puts "wrote $output"
