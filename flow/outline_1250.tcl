# 1.25 GHz grade outline: the release 1.0 die and core boxes as fixed figures,
# in um from the die's lower left corner. The base grade's outline script
# sizes the core from the netlist's area; this one keeps the 1.0 box whatever
# the grade's netlist holds and reports the utilization that it starts at.
read_db $::env(RESULTS_DIR)/1_synth.odb

set die_box  {0 0 340.200 85.050}
set core_box {24.192 0 315.900 84.240}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

set out $::env(OUTLINE_DIR)
foreach {name box} [list die_area $die_box core_area $core_box] {
  set stream [open $out/$name w]
  puts $stream [format "%.3f %.3f %.3f %.3f" {*}$box]
  close $stream
}
set stream [open $out/outline.rpt w]
puts $stream [format "cell area         %10.1f um2" $cell_area]
puts $stream [format "macro area        %10.1f um2" $macro_area]
puts $stream [format "die               %s (fixed, release 1.0)" $die_box]
puts $stream [format "core              %s, %.1f um2 (fixed, release 1.0)" $core_box $core_area]
puts $stream [format "utilization       %10.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $stream
puts [exec cat $out/outline.rpt]
