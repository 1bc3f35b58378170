source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_4_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The released fillers come back under their own names wherever no new cell
# covers them. The gaps that are left, beside new cells and where removed
# cells stood, get new fillers.
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}

proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set restored 0
set left 0
set handle [open $::env(ECO_LIST_DIR)/fillers.txt]
while {[gets $handle line] >= 0} {
  lassign $line name cell x y orient
  set master [$db findMaster $cell]
  if {[covered $boxes $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
    incr left
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr added
  }
}
puts "eco fill: $restored released fillers back, $left covered by new cells, $added new fillers"
check_placement

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
