read_db $::env(RESULTS_DIR)/1_synth.odb

set target_utilization 0.54
set aspect_ratio 4.0
set die_over_macro 1.0                  ;# least die height over the tallest macro, um
set x_grid 0.432                        ;# common multiple of the site and M1, M3, M5 pitches

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# OUTLINE
# The queue macro cannot be turned, so it sets the core height when the 4:1
# core that the utilization gives is shorter. The die keeps 4:1 and its
# margins take the difference. The core sits on the die's south edge, so
# macros flush with it keep their M4 pins on the 0.048 um track grid.
set core_height [round_up [expr {max($macro_height, sqrt($core_target / $aspect_ratio))}] $row_height]
set core_width [round_up [expr {$core_target / $core_height}] $site_width]
set die_height [round_up [expr {max($core_height + 2 * $row_height, $macro_height + $die_over_macro)}] $row_height]
while {$aspect_ratio * $die_height < $core_width + 2 * $x_grid} {
  set die_height [expr {$die_height + $row_height}]
}
set die_width [expr {$aspect_ratio * $die_height}]
set core_x [expr {floor(($die_width - $core_width) / 2.0 / $x_grid) * $x_grid}]
set core_area [expr {$core_width * $core_height}]

set die_box [format "0 0 %.3f %.3f" $die_width $die_height]
set core_box [format "%.3f 0 %.3f %.3f" $core_x [expr {$core_x + $core_width}] $core_height]

set out $::env(OUTLINE_DIR)
set stream [open $out/die_area w]
puts $stream $die_box
close $stream
set stream [open $out/core_area w]
puts $stream $core_box
close $stream

set stream [open $out/outline.rpt w]
puts $stream [format "cell area         %10.1f um2" $cell_area]
puts $stream [format "macro area        %10.1f um2" $macro_area]
puts $stream [format "core target       %10.1f um2 (at %.0f%%)" $core_target [expr {100 * $target_utilization}]]
puts $stream [format "die               %10.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $stream [format "core              %10.3f x %.3f um, %.1f um2, at (%.3f, 0)" $core_width $core_height $core_area $core_x]
puts $stream [format "utilization       %10.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $stream [format "core margins      %10.3f west, %.3f east, 0 south, %.3f north" $core_x [expr {$die_width - $core_x - $core_width}] [expr {$die_height - $core_height}]]
close $stream
puts [exec cat $out/outline.rpt]
