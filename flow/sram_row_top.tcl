# ROUTING ROOM ABOVE THE SRAM ROW
# Below the tops of the bank SRAMs only M5 to M7 cross them, so the wiring
# between the logic above the row and the channels between facing pin edges
# crowds into the first rows above the SRAMs and past the top of each pin
# edge. Partial blockages hold the global placer's density there: a band over
# the whole row just above the SRAM tops, and a strip on the channel side of
# the top of every pin edge. They are taken out again once global placement
# is done (flow/sram_row_release.tcl), so legalization, the clock tree and
# repair may still use those rows, and no DEF carries them.
set band_height  9.0    ;# um above the SRAM tops
set strip_width  6.0    ;# um out from the pin edge
set strip_height 20.0   ;# um down from the SRAM top
set band_density 40     ;# percent of a band that cells may fill
set edge_density 40     ;# percent of a strip that cells may fill

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc row_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set ::sram_row_blockages {}
proc partial_blockage {x0 y0 x1 y1 density} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
  $blockage setMaxDensity $density
  lappend ::sram_row_blockages $blockage
}

# SRAM ROW
# The row is every SRAM that stops short of the core's top. The tall queue
# SRAM ends the band.
set row {}
set band_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [$core yMax] - [row_um $band_height]} {
    lappend row $inst
  } else {
    set band_right [expr {min($band_right, [$box xMin])}]
  }
}
if {[llength $row] == 0} {
  utl::error FLW 875 "no SRAM row below the core's top"
}
set top 0
foreach inst $row {
  set top [expr {max($top, [[$inst getBBox] yMax])}]
}

# BLOCKAGES
# A band runs over the whole row, up to the queue SRAM, and a strip beside
# the top of every pin edge.
partial_blockage [$core xMin] $top $band_right [expr {$top + [row_um $band_height]}] $band_density
set bands 1
foreach inst $row {
  set box [$inst getBBox]
  # An SRAM in R0 has its pins on the west edge, one in MY on the east edge.
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + [row_um $strip_width]}]
  } else {
    set x0 [expr {[$box xMin] - [row_um $strip_width]}]
    set x1 [$box xMin]
  }
  partial_blockage $x0 [expr {[$box yMax] - [row_um $strip_height]}] $x1 [$box yMax] $edge_density
}
puts [format "SRAM row top: %d band over the row at y %.2f to %.2f um at %d%%, %d pin-edge strips at %d%%" \
  $bands [expr {$top / double($dbu)}] [expr {$top / double($dbu) + $band_height}] $band_density [llength $row] $edge_density]
