proc fail_to_run {message} {
  puts "FAIL $message"
  exit 1
}

# What a command reports. with_output_to_variable is not used, because it
# returns the command's error as if it were the report.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc required {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail_to_run "$variable is not set"
  }
  return $::env($variable)
}

proc readable {variable} {
  set name [required $variable]
  if {![file readable $name]} {
    fail_to_run "$variable $name cannot be read"
  }
  return $name
}

set netlist [readable NETLIST]
set spef [readable SPEF]
set sdc [readable SDC]
set mode [required MODE]
set corner [required CORNER]
if {$corner ni {SS FF}} {
  fail_to_run "corner $corner is neither SS nor FF"
}
set path_count 5
set listed_check [dict get {SS setup FF hold} $corner]

# VIEWS
foreach library [required LIBERTY] {
  if {![file readable $library]} {
    fail_to_run "Liberty $library cannot be read"
  }
  if {[catch {read_liberty $library} message]} {
    fail_to_run "Liberty $library: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design rha} message]} {
  fail_to_run "netlist $netlist: $message"
}

set stream [open $sdc]
set sdc_text [read $stream]
close $stream

# The SDC must read without a single warning, because a name that matches
# nothing or a unit that differs from the Liberty's only warns.
if {[catch {captured {read_sdc $sdc}} sdc_messages]} {
  fail_to_run "SDC $sdc: $sdc_messages"
}
set sdc_warnings [regexp -all -line -inline {^(Warning|Error).*$} $sdc_messages]
if {[llength $sdc_warnings]} {
  foreach warning [lrange $sdc_warnings 0 9] {
    puts $warning
  }
  fail_to_run "SDC $sdc: [llength $sdc_warnings] warnings"
}

# The SPEF follows the SDC, because an output load set after the parasitics
# would be timed without them.
if {[catch {read_spef $spef} message]} {
  fail_to_run "SPEF $spef: $message"
}
puts "read-back $mode $corner: [file tail $netlist], [file tail $spef], [file tail $sdc]"

# PATHS
# Each path's data part, from the launching clock pin or input port to the
# endpoint, is split into cell arcs and the wires between them. The report's
# own arrival column must equal the sum of the two.
proc worst_paths {check count} {
  set delay [dict get {setup max hold min} $check]
  if {[catch {captured {report_checks -path_delay $delay -group_path_count $count -sort_by_slack \
                          -fields input_pin -digits 4 -no_line_splits}} text]} {
    fail_to_run "the $check report: $text"
  }
  set paths {}
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set group ""
    set slack ""
    set points {}
    set arrival ""
    foreach line [split $block \n] {
      if {[regexp {^Path Group: (.+)$} $line -> name]} {
        set group $name
      } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> step time pin cell]} {
        lappend points [list $step $time $pin]
      } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        set arrival $time
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
        set slack $value
      }
    }
    if {$group eq "" || $slack eq "" || $arrival eq "" || [llength $points] < 2} {
      fail_to_run "a $check path cannot be parsed: [lindex [split $block \n] 0]"
    }
    # A register launches at its clock pin, so clock to output is a cell arc.
    set first [lindex $points 0]
    set start_time [lindex $first 1]
    set start [lindex $first 2]
    if {[string first / $start] >= 0 && [llength $points] > 1} {
      set start [lindex $points 1 2]
    }
    set cell 0.0
    set wire 0.0
    set previous [lindex $first 2]
    foreach point [lrange $points 1 end] {
      lassign $point step time pin
      set same_instance [expr {[string first / $pin] >= 0 && [string first / $previous] >= 0 \
        && [string range $pin 0 [string last / $pin]] eq [string range $previous 0 [string last / $previous]]}]
      if {$same_instance} {
        set cell [expr {$cell + $step}]
      } else {
        set wire [expr {$wire + $step}]
      }
      set previous $pin
    }
    if {abs($cell + $wire - ($arrival - $start_time)) > 0.01} {
      fail_to_run "a $check path's steps do not add up to its arrival: $start to $previous"
    }
    lappend paths [list $slack $start $previous $group $cell $wire]
  }
  return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

# UNCONSTRAINED ENDPOINTS
# The SDC is timed as written. Every endpoint that the report names is counted,
# and the count must equal the report's own total.
if {[catch {captured {check_setup -verbose -unconstrained_endpoints}} text]} {
  fail_to_run "check_setup: $text"
}
set stated 0
set unconstrained {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> stated]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> pin]} {
    lappend unconstrained $pin
  } elseif {[string trim $line] ne ""} {
    fail_to_run "check_setup: unparsed line '$line'"
  }
}
if {$stated != [llength $unconstrained]} {
  fail_to_run "check_setup states $stated unconstrained endpoints and names [llength $unconstrained]"
}
puts [format "UNCONSTRAINED %s %s endpoints=%d" $mode $corner [llength $unconstrained]]
foreach pin [lrange $unconstrained 0 4] {
  puts "unconstrained: $pin"
}

# A scan_en without case analysis must reach only SE pins, as the hand-off SDC
# states when it leaves scan_en free.
set scan_en_held [regexp {set_case_analysis [01] \[get_ports \{?scan_en\}?\]} $sdc_text]
if {!$scan_en_held} {
  set others {}
  set se_pins 0
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      incr se_pins
    } else {
      lappend others [get_full_name $pin]
    }
  }
  puts "read-back $mode $corner: scan_en is free and reaches $se_pins SE pins and [llength $others] other endpoints"
  if {$se_pins == 0 || [llength $others]} {
    fail_to_run "scan_en reaches [llength $others] endpoints other than SE pins: [lrange $others 0 4]"
  }
}

# WORST SLACK
foreach check {setup hold} {
  set worst [worst_slack [dict get {setup -max hold -min} $check]]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    fail_to_run "no $check slack in $mode at $corner ($worst)"
  }
  set paths [worst_paths $check $path_count]
  if {![llength $paths]} {
    fail_to_run "no $check path in $mode at $corner"
  }
  lassign [lindex $paths 0] slack start end
  if {abs($slack - $worst) > 0.01} {
    fail_to_run "worst $check slack $worst ps and worst reported path $slack ps differ"
  }
  puts [format "SLACK %s %s %s slack_ps=%.3f start=%s end=%s" $check $mode $corner $worst $start $end]
  if {$check eq $listed_check} {
    set rank 0
    foreach path $paths {
      lassign $path slack start end group cell wire
      puts [format "PATH %s %s %s %d start=%s end=%s slack_ps=%.2f cell_ps=%.2f wire_ps=%.2f group=%s" \
        $check $mode $corner [incr rank] $start $end $slack $cell $wire [string map {" " _} $group]]
    }
  }
}
if {[llength $unconstrained]} {
  puts "FAIL [llength $unconstrained] endpoints are unconstrained in $mode at $corner"
}
puts "DONE read-back $mode $corner"
exit [expr {[llength $unconstrained] > 0}]
