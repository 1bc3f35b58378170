# 1.25 GHz grade macro placement: every SRAM at its release 1.0 origin and
# orientation, as fixed figures (lower left corner of the macro's box, um).
# The base grade's script derives the same places from the core box; a netlist
# of another size would move them there.
set places {
  u_core.u_bank0.u_sram.u_ram          47.730 0.000 MY
  u_core.u_bank1.u_sram.u_ram          87.988 0.000 R0
  u_core.u_bank2.u_sram.u_ram         104.708 0.000 MY
  u_core.u_bank3.u_sram.u_ram         144.966 0.000 R0
  u_core.u_bank4.u_sram.u_ram         161.686 0.000 MY
  u_core.u_bank5.u_sram.u_ram         201.944 0.000 R0
  u_core.u_bank6.u_sram.u_ram         218.664 0.000 MY
  u_core.u_bank7.u_sram.u_ram         258.922 0.000 R0
  u_core.u_collect.u_queue.u_ram      299.180 0.000 R0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 0
foreach {name x y orient} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 811 "no macro $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s x %8.3f .. %8.3f  y %7.3f .. %7.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {$macros != $placed} {
  utl::error FLW 812 "the netlist holds $macros macros and the grade places $placed"
}
