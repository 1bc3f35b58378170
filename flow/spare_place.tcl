source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(SPARE_PLAN_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc inside {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

# KEEP-OUTS
# Fill within 1.08 um of a macro stays, so that no spare breaks the macro halo.
set halo [um 1.08]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc near_macro {inst} {
  set box [$inst getBBox]
  foreach keep $::macro_boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# ISLAND WINDOWS
# Each island frees the fill in a square around its center that grows until
# the freed sites hold three times the island's cell area, so that legalizing
# finds room close to the center. Fill outside the windows stays in place.
set fillers_file [open $::env(SPARE_LIST_DIR)/fillers_removed.txt w]
set added_file [open $::env(SPARE_LIST_DIR)/cells_added.txt w]
set spares {}
foreach island $spare_islands {
  lassign $island name center_x center_y cells
  set area 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set x [um $center_x]
  set y [um $center_y]
  for {set half 2.0} {$half <= $spare_radius} {set half [expr {$half + 0.54}]} {
    set window [list [expr {$x - [um $half]}] [expr {$y - [um $half]}] [expr {$x + [um $half]}] [expr {$y + [um $half]}]]
    set freed {}
    set free_area 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller] && [inside $inst {*}$window] && ![near_macro $inst]} {
        lappend freed $inst
        set free_area [expr {$free_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      }
    }
    if {$free_area >= 3 * $area} {
      break
    }
  }
  if {$free_area < 3 * $area} {
    utl::error FLW 981 "island $name has too little fill within $spare_radius um of its center"
  }
  foreach inst $freed {
    lassign [$inst getLocation] fx fy
    puts $fillers_file "$name [$inst getName] [[$inst getMaster] getName] $fx $fy [$inst getOrient]"
    odb::dbInst_destroy $inst
  }
  puts [format "spare place: %s window %.2f um half-width, %d fillers removed" $name $half [llength $freed]]

  foreach cell $cells {
    lassign $cell cell_name master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend spares $inst
    puts $added_file "$cell_name $master_name"
  }
}
close $fillers_file

# LEGALIZATION
# Only the spares are free to move. Ties follow once the spares stand.
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}

# TIE CELLS
# Every input of a spare is tied low. Within an island the pins are taken in
# order of position and shared out to tie cells of at most the fan-out limit,
# each placed at its pins' centroid.
set tie_master [$db findMaster $spare_tie_cell]
set tie_output [lindex [lmap term [$tie_master getMTerms] {expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]}}] 0]
set nets_file [open $::env(SPARE_LIST_DIR)/nets_touched.txt w]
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
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    lappend ties $tie
    puts $nets_file [$net getName]
    puts $added_file "$tie_name $spare_tie_cell"
  }
}
close $nets_file
close $added_file
detailed_placement
foreach inst [concat $released $spares] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ISLAND EXTENT
# A spare that legalizing pushed beyond the island's radius stops the stage.
foreach island $spare_islands {
  lassign $island name center_x center_y
  set far 0.0
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      set box [$inst getBBox]
      set dx [expr {max(abs([$box xMin] - [um $center_x]), abs([$box xMax] - [um $center_x])) / double($dbu)}]
      set dy [expr {max(abs([$box yMin] - [um $center_y]), abs([$box yMax] - [um $center_y])) / double($dbu)}]
      set far [expr {max($far, $dx, $dy)}]
    }
  }
  puts [format "spare place: %s extends %.2f um from its center" $name $far]
  if {$far > $spare_radius} {
    utl::error FLW 982 "island $name extends $far um from its center, more than $spare_radius"
  }
}

# DONT TOUCH
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
foreach inst $ties {
  [[$inst findITerm $tie_output] getNet] setDoNotTouch 1
}
puts "spare place: [llength $spares] spares and [llength $ties] tie cells placed"

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
