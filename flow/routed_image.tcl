read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# About 1200 pixels across the die. The grid's straps would hide the signal
# wiring, so the picture leaves them out.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution [expr {$width / 1200.0}] \
  -area [list 0 0 $width [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE_FILE)
