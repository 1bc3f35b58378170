set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nearest free place in a row to (x, y), in database units. Only the taps
# and macros stand before global placement, so those are the obstacles.
proc free_place {block master x y} {
  set width [$master getWidth]
  set window [expr {20 * [$block getDbUnitsPerMicron]}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {abs([$box yMin] - $y) < $window && abs([$box xMin] - $x) < $window} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs([$box yMin] - $y)}] $row
  }]]
  foreach entry [lrange $rows 0 11] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set bottom [$box yMin]
    set top [$box yMax]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set clear 1
        foreach obstacle $obstacles {
          lassign $obstacle x0 y0 x1 y1
          if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left $bottom [$row getOrient]]
        }
      }
    }
  }
  utl::error FLW 871 "no free place for [$master getName] near ($x, $y)"
}

proc place_root {block inst x y} {
  lassign [free_place $block [$inst getMaster] $x $y] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock root %s at (%.3f, %.3f)" [$inst getName] [expr {$left / double($dbu)}] \
    [expr {$bottom / double($dbu)}]]
}

proc pin_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 872 "the netlist has no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK MUXES
# Each lane's mux stands in the top row under its rxclk pin, so the lane tree
# starts at the pin. The core's mux stands at the west end of the core, level
# with clk_core, where the trunk starts.
set core [$block getCoreArea]
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_clock_mux_(core|lane([0-3]))[./]u_mux$} $name -> which lane]} {
    continue
  }
  incr found
  if {$which eq "core"} {
    lassign [pin_centre $block clk_core] pin_x pin_y
    place_root $block $inst [$core xMin] $pin_y
  } else {
    lassign [pin_centre $block rxclk$lane] pin_x pin_y
    place_root $block $inst [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {[$core yMax] - 1}]
  }
}
if {$found != 5} {
  utl::error FLW 873 "expected five clock muxes, found $found"
}
