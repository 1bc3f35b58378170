source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/routed_timing.rpt w]
proc say {stream text} {
  puts $stream $text
  puts $text
}

# SETUP AT SS, HOLD AT FF
foreach {corner kind} {slow max fast min} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 5000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set failing 0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  say $report [format "%s at %s corner: worst slack %.1f ps, %d failing endpoints, total %.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $ends 0] slack] $failing $total]
}

# CLOCKS
sta::redirect_string_begin
foreach clock {clk_core rxclk0 rxclk1 rxclk2 rxclk3} {
  report_clock_skew -setup -clock $clock -corner slow
}
set skew_text [sta::redirect_string_end]
say $report $skew_text
close $report
