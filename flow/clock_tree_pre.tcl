set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left on the clock nets, the SRAMs would get a macro tree of their own and be
# clocked well ahead of their registers. Their clock pins leave the nets here
# and join the register tree once it is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 861 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 and
# above (19 ohm/um and less).
set_wire_rc -clock -layer M5

if {[file exists $::env(PROJECT_DIR)/tools/hooks/clock_tree.tcl]} {
  source $::env(PROJECT_DIR)/tools/hooks/clock_tree.tcl
}
