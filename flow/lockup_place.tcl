# LOCK-UP LATCHES
# Global placement leaves each latch between its launching flop and the far
# capturing flop, on a branch of the launching tree far from that tree's
# registers and spares. Each latch moves beside its launching flop before
# legalization, so that the long wire is the latch's output to the other
# tree.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  # Placement repair may have buffered the D net, or split it with an
  # inverter pair.
  set net [[$inst findITerm D] getNet]
  set launch ""
  for {set hop 0} {$hop < 8 && $launch eq ""} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      set launch $driver
    } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launch eq ""} {
    utl::error FLW 854 "lock-up latch [$inst getName] has no launching flop at its D pin"
  }
  set box [$launch getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "lock-up latches: $moved moved beside their launching flops"

source $::env(FLOW_DIR)/spare_reach.tcl
source $::env(FLOW_DIR)/spares_1250.tcl
