source [file join [file dirname [info script]] load_timing.tcl]

# The lanes and the core share no period, which the timer reports at every search.
suppress_message STA 1010

if {$mode ne "func"} {
  fail_to_run "the Gray pointers cross clocks in mode func only, not $mode"
}

# Pointers count modulo twice the buffer depth. EB_DEPTH gives the depth, or
# else the entries of lane 0 do.
set depth [setting EB_DEPTH ""]
if {$depth eq ""} {
  set entries [dict create]
  foreach cell [get_cells -quiet u_lane0.g_entry*] {
    if {[regexp {^u_lane0\.g_entry\[(\d+)\]} [get_full_name $cell] -> entry]} {
      dict set entries $entry 1
    }
  }
  set depth [dict size $entries]
}
if {![string is integer -strict $depth] || $depth < 2} {
  fail_to_run "the elastic-buffer depth is unknown, so the pointer width is too"
}
set width 1
while {(1 << $width) < 2 * $depth} {
  incr width
}

proc bits_of {pattern expression} {
  set bits [dict create]
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell] -> bit]} {
      dict set bits $bit $cell
    }
  }
  return $bits
}

# BUSES
# Each lane has a write pointer from rxclkN into clk_core and a read pointer back.
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend buses [list $lane write rxclk$lane clk_core \
    "u_lane$lane.wr_gray*" "^u_lane$lane\\.wr_gray\\\[(\\d+)\\\]" \
    "u_lane$lane.u_wr_gray_sync.sync_stage1*" "^u_lane$lane\\.u_wr_gray_sync\\.sync_stage1\\\[(\\d+)\\\]"]
  lappend buses [list $lane read clk_core rxclk$lane \
    "u_lane$lane.rd_gray*" "^u_lane$lane\\.rd_gray\\\[(\\d+)\\\]" \
    "u_lane$lane.u_rd_gray_sync.sync_stage1*" "^u_lane$lane\\.u_rd_gray_sync\\.sync_stage1\\\[(\\d+)\\\]"]
}

# Delay counts from the source clock pin to the first stage's D. Arrival adds
# the source clock latency. Both are late, with the SDC's derates, and the
# spread is taken over the late arrivals because the bits of one bus share most
# of their clock path.
set delay_limit 500.0
set spread_limit 200.0
set failures 0
puts [format "%-4s %-5s %-8s %-8s %3s %9s %11s  %s" lane bus from to bit "delay ps" "arrival ps" "source -> first stage"]
set summary {}
foreach bus $buses {
  lassign $bus lane direction source_clock sink_clock source_pattern source_expression sink_pattern sink_expression
  set sources [bits_of $source_pattern $source_expression]
  set sinks [bits_of $sink_pattern $sink_expression]
  set problems {}
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $sources $bit]} {
      lappend problems "source bit $bit is missing"
    }
    if {![dict exists $sinks $bit]} {
      lappend problems "first stage of bit $bit is missing"
    }
  }
  if {[dict size $sources] != $width || [dict size $sinks] != $width} {
    lappend problems "[dict size $sources] source bits and [dict size $sinks] first stages for $width"
  }

  set worst_delay ""
  set latest ""
  set earliest ""
  if {[llength $problems] == 0} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set source [dict get $sources $bit]
      set sink [dict get $sinks $bit]
      set clock_pin [get_pins -quiet -of_objects $source -filter "is_register_clock == 1"]
      set data_pin [lmap pin [get_pins -of_objects $sink] {
        expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}
      }]
      if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
        lappend problems "bit $bit has no clock pin or no D pin"
        continue
      }
      set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
      set sink_clocks [lmap clock [get_property [get_pins -of_objects $sink -filter "is_register_clock == 1"] clocks] {get_name $clock}]
      if {$clocks ne [list $source_clock] || $sink_clocks ne [list $sink_clock]} {
        lappend problems "bit $bit runs from $clocks to $sink_clocks"
        continue
      }
      set path [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -group_path_count 1]
      if {[llength $path] == 0} {
        lappend problems "bit $bit has no path from [get_full_name $source]"
        continue
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set delay [expr {$arrival - [sink_latency $clock_pin [get_clocks $source_clock]]}]
      puts [format "%-4d %-5s %-8s %-8s %3d %9.1f %11.1f  %s -> %s" $lane $direction $source_clock $sink_clock \
        $bit $delay $arrival [get_full_name $source] [get_full_name $sink]]
      if {$worst_delay eq "" || $delay > $worst_delay} {
        set worst_delay $delay
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  lappend summary [list $lane $direction $width $worst_delay $latest $earliest $problems]
}

# SUMMARY
puts ""
puts [format "%-4s %-5s %5s %14s %10s  %s" lane bus bits "worst delay ps" "spread ps" result]
foreach entry $summary {
  lassign $entry lane direction width worst_delay latest earliest problems
  if {[llength $problems] == 0} {
    set spread [expr {$latest - $earliest}]
    if {$worst_delay > $delay_limit} {
      lappend problems "delay over $delay_limit"
    }
    if {$spread > $spread_limit} {
      lappend problems "spread over $spread_limit"
    }
    set figures [format "%14.1f %10.1f" $worst_delay $spread]
  } else {
    set figures [format "%14s %10s" - -]
  }
  set result [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "pass"}]
  puts [format "%-4d %-5s %5d %s  %s" $lane $direction $width $figures $result]
  if {[llength $problems]} {
    incr failures
  }
}

puts "gray skew $corner: [expr {$failures ? "FAIL, $failures buses miss" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
