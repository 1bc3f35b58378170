set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set region_width 50.0                   ;# um, about 60% of a lane pitch
set region_height 36.0                  ;# um, from the core's north edge down

# LANE MEMBERS
# Synthesis keeps hierarchical names on registers and gates only. A cell
# without one joins a lane when every named cell that it reaches through
# unnamed logic belongs to that lane. Only nets of up to eight pins are
# followed, since selects, enables, clocks and resets would join everything.
proc owner {name} {
  if {[regexp {^u_lane([0-3])[./]} $name -> lane]} {
    return [expr {1 << $lane}]
  }
  if {[string match u_* $name]} {
    return 16
  }
  return 0
}

set labels [dict create]
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set label [owner $name]
  dict set labels [$inst getName] $label
  if {$label == 0} {
    lappend free $inst
  }
}
set nets {}
foreach net [$block getNets] {
  set pins [$net getITerms]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength $pins] < 2 || [llength $pins] > 8} {
    continue
  }
  lappend nets [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
}
for {set round 0} {$round < 8} {incr round} {
  set reach [dict create]
  foreach names $nets {
    set union 0
    foreach name $names {
      if {[dict exists $labels $name]} {
        set union [expr {$union | [dict get $labels $name]}]
      }
    }
    foreach name $names {
      dict set reach $name [expr {[dict exists $reach $name] ? [dict get $reach $name] | $union : $union}]
    }
  }
  foreach inst $free {
    set name [$inst getName]
    if {[dict exists $reach $name]} {
      dict set labels $name [expr {[dict get $labels $name] | [dict get $reach $name]}]
    }
  }
}

# LANE REGIONS
# Each lane's cells are kept in a region of the north band under the lane's
# clock mux, so that its tree, its Gray buses and its reset
# synchronizer stay local. Left free, the placer pulled the storage of lanes 1
# and 2 past each other toward the aligner, and every lane's reset
# synchronizer toward its reset pin at the west end. The regions steer global
# placement only, and are released before legalization.
set width [expr {round($region_width * $dbu)}]
set top [$core yMax]
set bottom [expr {$top - round($region_height * $dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set mux [$block findInst "u_clock_mux_lane$lane.u_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 874 "no clock mux for lane $lane"
  }
  set box [$mux getBBox]
  set left [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2 - $width / 2)}]

  # A macro that reaches into the band closes the region on that side.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$macro yMax] <= $bottom} {
      continue
    }
    if {[$macro xMin] < $left + $width && [$macro xMax] > $left} {
      if {[$macro xMin] > ([$box xMin] + [$box xMax]) / 2} {
        set left [expr {[$macro xMin] - $width}]
      } else {
        set left [$macro xMax]
      }
    }
  }

  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + $width}] $top
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $labels $name] && [dict get $labels $name] == (1 << $lane)} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "lane %d region x %.2f to %.2f, y %.2f to %.2f um, %d cells" $lane [expr {$left / double($dbu)}] \
    [expr {($left + $width) / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $members]
}
