read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# NEW WIRING
# The touched nets and the used spares are highlighted. Other signal wiring,
# supplies and fill are hidden, so the new wires stand out over the cells.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set listing [open $::env(METAL_NETS) r]
set names [split [string trim [read $listing]] "\n"]
close $listing
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "the layout has no net $name"
  }
  select -type Net -name $name -highlight [expr {[string match spare_* $name] ? 2 : ([string match metal_* $name] ? 0 : 1)}]
  if {![string match spare_* $name]} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin] / $dbu)}]
      set y0 [expr {min($y0, [$box yMin] / $dbu)}]
      set x1 [expr {max($x1, [$box xMax] / $dbu)}]
      set y1 [expr {max($y1, [$box yMax] / $dbu)}]
    }
  }
}
select -type Inst -name spare_status_* -highlight 3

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
save_image {*}$options -resolution [expr {($x1 - $x0) / 1200.0}] -area [list $x0 $y0 $x1 $y1] \
  [file rootname $::env(IMAGE_FILE)]_close.png
