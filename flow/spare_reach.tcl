# SPARE REACH
# The spare islands are fixed, and a register must sit within SPARE_REACH_UM
# (Manhattan) of a spare of each kind. Parts of the top edge between two lane
# islands lie beyond that from every island, so each row gets a placement
# blockage where its middle is farther than the reach, less a margin for the
# spares' spread about their centers, from every island's center.
source $::env(SPARE_PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(SPARE_REACH_UM) - 2.0}]

set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set spans {}
  foreach island $spare_islands {
    lassign $island name center_x center_y
    set half [expr {$reach - abs($y - $center_y)}]
    if {$half > 0} {
      lappend spans [list [expr {$center_x - $half}] [expr {$center_x + $half}]]
    }
  }
  set x [expr {[$box xMin] / double($dbu)}]
  set row_end [expr {[$box xMax] / double($dbu)}]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {$left > $x} {
      odb::dbBlockage_create $block [expr {round($x * $dbu)}] [$box yMin] [expr {round(min($left, $row_end) * $dbu)}] [$box yMax]
      incr blocked
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $row_end} {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
puts "spare reach: $blocked row spans beyond [format %.1f $reach] um of every island are blocked"
