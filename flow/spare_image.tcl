read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# ISLANDS
# The spares and tie cells are highlighted on the whole die, and one island
# (the aligner's) is shown close with its tie nets. Wiring, straps and fill are
# left out, since they would hide the cells.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
select -type Inst -name spare_* -highlight 0
select -type Net -name spare_*_lo -highlight 1
set count 0
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach inst [$block getInsts] {
  if {[string match spare_align_* [$inst getName]]} {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 991 "the layout has no cell named spare_align_*"
}

set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false}
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false}}
save_image {*}$options -resolution [expr {$width / 1200.0}] -area [list 0 0 $width $height] $::env(IMAGE_FILE)

set x0 [expr {max(0, $x0 - 3)}]
set y0 [expr {max(0, $y0 - 3)}]
set x1 [expr {min($width, $x1 + 3)}]
set y1 [expr {min($height, $y1 + 3)}]
save_image -resolution [expr {($x1 - $x0) / 1200.0}] -area [list $x0 $y0 $x1 $y1] \
  [file rootname $::env(IMAGE_FILE)]_close.png
