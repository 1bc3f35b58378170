set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# NORTH EDGE: LANES
# Lane N's group is centred at (2N+1)/8 of the width, with rxclkN in the middle
# and the data bits rising from west to east.
set lane_pin_pitch 0.432
for {set lane 0} {$lane < 4} {incr lane} {
  set centre [expr {(2 * $lane + 1) * $die_width / 8.0}]
  put_pin rxclk$lane M5 $centre $die_height
  for {set bit 0} {$bit < 33} {incr bit} {
    set slot [expr {$bit < 17 ? $bit - 17 : $bit - 16}]
    put_pin "lane${lane}_data\[$bit\]" M5 [expr {$centre + $slot * $lane_pin_pitch}] $die_height
  }
}

# SOUTH EDGE: RESULT PORT
# The result pins sit over the collector, between the last bank SRAM and the
# queue. They use M3 because the M5 straps reach the core's south edge.
set queue_left $die_width
set last_bank_right 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set queue_left [expr {[$box xMin] / double($dbu)}] }
    fakeram_256x64 { set last_bank_right [expr {max($last_bank_right, [$box xMax] / double($dbu))}] }
  }
}
set result_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend result_pins "res_data\[$bit\]"
}
lappend result_pins res_valid res_ready
set result_pin_pitch 0.108
set x [expr {($queue_left + $last_bank_right - ([llength $result_pins] - 1) * $result_pin_pitch) / 2.0}]
foreach name $result_pins {
  put_pin $name M3 $x 0
  set x [expr {$x + $result_pin_pitch}]
}

# WEST EDGE: CLOCKS, RESETS AND SCAN
# clk_core and scan_clk come in on M6, the layer of the clock trunk, at mid
# height. Resets go north of them, toward the lanes, and scan to the south.
set middle [expr {$die_height / 2.0}]
put_pin clk_core M6 0 $middle
put_pin scan_clk M6 0 [expr {$middle - 2.0}]
set y [expr {$middle + 2.0}]
foreach name {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n} {
  put_pin $name M4 0 $y
  set y [expr {$y + 2.0}]
}
set y [expr {$middle - 4.0}]
foreach name {test_mode scan_en} {
  put_pin $name M4 0 $y
  set y [expr {$y - 1.0}]
}
for {set chain 0} {$chain < 12} {incr chain} {
  put_pin "scan_in\[$chain\]" M4 0 $y
  put_pin "scan_out\[$chain\]" M4 0 [expr {$y - 0.5}]
  set y [expr {$y - 1.5}]
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 821 "port [$bterm getName] has no place in the pin plan"
  }
}
