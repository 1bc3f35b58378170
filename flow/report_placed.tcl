source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
# The placed SDC dates from before the scan stitch, so the flow's own SDC is
# read again for what it says about cells that the stitch added.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]

proc say {stream text} {
  puts $stream $text
  puts $text
}

# SETUP AT SS
# Ideal clocks, the SDC's uncertainty and 5% derates, placement parasitics.
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set worst [get_property [lindex $ends 0] slack]
set failing 0
set total 0.0
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}
say $report [format "setup at slow corner: worst slack %.1f ps, %d failing endpoints among the worst %d, total %.1f ps" \
  $worst $failing [llength $ends] $total]

# WIRE OR LOGIC
# Each of the worst paths is split into cell delay and wire delay, with the
# straight distance from its start to its end, so that a path can be told to
# need a register stage or to need logic work.
proc pin_place {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    set port [get_ports $pin_name]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
  } else {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

say $report [format "%8s %7s %7s %7s %6s  %-5s  %s" slack logic wire um stages kind "start -> end"]
foreach end [lrange $ends 0 29] {
  set points [get_property $end points]
  set logic 0.0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_property [lindex $previous 0] direction] eq "output" && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set logic [expr {$logic + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  lassign [pin_place $start] x0 y0
  lassign [pin_place $finish] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set kind [expr {$wire > 0.3 * ($wire + $logic) ? "wire" : "logic"}]
  say $report [format "%8.1f %7.1f %7.1f %7.1f %6d  %-5s  %s -> %s" [get_property $end slack] $logic $wire \
    $distance [expr {[llength $points] / 2}] $kind $start $finish]
}

# CELLS
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
say $report [format "cells %d, %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]

# CONGESTION
source $::env(FASTROUTE_TCL)
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose
set route_text [sta::redirect_string_end]
foreach line [split $route_text "\n"] {
  if {[regexp {^(Layer|-----|M[1-9] |Total|\[INFO GRT-0(096|018|197|198))} $line]} {
    say $report $line
  }
}
close $report
