# 1.25 GHz grade: spare islands placed with the design.
# Runs before detailed placement (PRE_DETAIL_PLACE_TCL), after the lane regions
# are released. Each island of the release 1.2 plan (flow/spares.toml, written
# as Tcl by scripts/spare_plan.py) is created at its center, legalized with
# the design, and its inputs tied low in groups of at most the plan's fan-out,
# each tie at its pins' centroid. Spares and ties are then held FIRM and
# don't-touch, so that later legalization, the clock tree and repair leave
# them where the plan put them.
source $::env(FLOW_DIR)/release_regions.tcl
source $::env(SPARE_PLAN_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SPARES
set spares {}
foreach island $spare_islands {
  lassign $island name center_x center_y cells
  foreach cell $cells {
    lassign $cell cell_name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 821 "spare $cell_name: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setLocation [expr {[spare_um $center_x] - [$master getWidth] / 2}] \
      [expr {[spare_um $center_y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# TIE CELLS
set tie_master [$db findMaster $spare_tie_cell]
set tie_output ""
foreach term [$tie_master getMTerms] {
  if {[$term getIoType] eq "OUTPUT"} {
    set tie_output [$term getName]
  }
}
set ties {}
foreach island $spare_islands {
  lassign $island name center_x center_y cells
  set pins {}
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] px py
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list $py $px $iterm]
      }
    }
  }
  set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
  set groups [expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set tie_name ${name}_tie_$group
    set net [odb::dbNet_create $block ${tie_name}_lo]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_output] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member py px iterm
      $iterm connect $net
      incr sum_x $px
      incr sum_y $py
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    lappend ties $tie
  }
}
detailed_placement
foreach inst $ties {
  $inst setPlacementStatus FIRM
}

# ISLAND EXTENT
# A spare that legalizing pushed beyond the island's radius stops the stage.
foreach island $spare_islands {
  lassign $island name center_x center_y
  set far 0.0
  foreach inst [concat $spares $ties] {
    if {[string match ${name}_* [$inst getName]]} {
      set box [$inst getBBox]
      set dx [expr {max(abs([$box xMin] - [spare_um $center_x]), abs([$box xMax] - [spare_um $center_x])) / double($dbu)}]
      set dy [expr {max(abs([$box yMin] - [spare_um $center_y]), abs([$box yMax] - [spare_um $center_y])) / double($dbu)}]
      set far [expr {max($far, $dx, $dy)}]
    }
  }
  puts [format "grade spares: %s extends %.2f um from its center" $name $far]
  if {$far > $spare_radius} {
    utl::error FLW 822 "island $name extends $far um from its center, more than $spare_radius"
  }
}

# DONT TOUCH
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
foreach inst $ties {
  [[$inst findITerm $tie_output] getNet] setDoNotTouch 1
}
global_connect
puts "grade spares: [llength $spares] spares and [llength $ties] tie cells placed"
