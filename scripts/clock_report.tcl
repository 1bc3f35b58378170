source [file join [file dirname [info script]] load_timing.tcl]

set clocks_of_mode {
  func {clk_core rxclk0 rxclk1 rxclk2 rxclk3}
  shift {scan_clk}
}
if {![dict exists $clocks_of_mode $mode]} {
  fail_to_run "mode $mode is neither func nor shift"
}
set failures 0

# INSERTION AND SKEW
# Latencies are late arrivals with the SDC's derates. Skew is their spread over
# the sinks of one clock, because the common path takes the derate out of every
# pair that has a path.
set skew_limit 80.0
set insertion_limit 350.0
puts [format "%-9s %-6s %-5s %6s %9s %9s %9s %7s  %s" clock mode corner sinks "max ps" "min ps" "mean ps" "skew ps" result]
foreach name [dict get $clocks_of_mode $mode] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts [format "%-9s %-6s %-5s  FAIL the SDC defines no such clock" $name $mode $corner]
    incr failures
    continue
  }
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    puts [format "%-9s %-6s %-5s  FAIL the clock reaches no register" $name $mode $corner]
    incr failures
    continue
  }
  set latest ""
  set earliest ""
  set total 0.0
  foreach pin $sinks {
    set latency [sink_latency $pin $clock]
    if {$latency eq ""} {
      fail_to_run "no $name arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    set total [expr {$total + $latency}]
  }
  set maximum [lindex $latest 0]
  set minimum [lindex $earliest 0]
  set skew [expr {$maximum - $minimum}]
  set misses {}
  if {$maximum > $insertion_limit} {
    lappend misses "insertion over $insertion_limit"
  }
  if {$skew > $skew_limit} {
    lappend misses "skew over $skew_limit"
  }
  set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]
  puts [format "%-9s %-6s %-5s %6d %9.1f %9.1f %9.1f %7.1f  %s" $name $mode $corner [llength $sinks] \
    $maximum $minimum [expr {$total / [llength $sinks]}] $skew $result]
  puts "          latest [lindex $latest 1], earliest [lindex $earliest 1]"
  if {[llength $misses]} {
    incr failures
  }
}

# CLOCK PATH SLEW
# Every pin of the clock network counts: buffers, gates, muxes and sinks.
if {[llength $::clock_path_slew_limits] == 0} {
  puts "clock path slew: [file tail $sdc_file] sets no clock-path transition limit, so this part is skipped"
} else {
  set limit_of [dict create]
  foreach {name value} $::clock_path_slew_limits {
    if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
      dict set limit_of $name $value
    }
  }
  puts [format "%-9s %-6s %-5s %6s %9s %9s  %s" clock mode corner pins "worst ps" "limit ps" result]
  set network_pins [get_pins -hierarchical * -filter "is_clock == 1"]
  foreach name [lsort [dict keys $limit_of]] {
    set limit [dict get $limit_of $name]
    set count 0
    set over 0
    set worst {0.0 {}}
    foreach pin $network_pins {
      if {$name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
      if {$slew > $limit} {
        incr over
      }
    }
    if {$count == 0} {
      puts [format "%-9s %-6s %-5s  FAIL the limit names a clock that reaches no pin" $name $mode $corner]
      incr failures
      continue
    }
    set result [expr {$over ? "FAIL $over pins over" : "pass"}]
    puts [format "%-9s %-6s %-5s %6d %9.1f %9.1f  %s" $name $mode $corner $count [lindex $worst 0] $limit $result]
    puts "          worst at [lindex $worst 1]"
    if {$over} {
      incr failures
    }
  }
}

puts "clock report $mode $corner: [expr {$failures ? "FAIL, $failures misses" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
