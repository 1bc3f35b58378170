set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 and
# above (19 ohm/um and less).
set_wire_rc -clock -layer M5

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Clock roots are kept from the placer's repairs, so they are released for
# the change of master.
proc swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 865 "no cell $master_name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new clock buffer at (x, y) in database units that takes over the given
# loads and hangs on the given net.
proc clock_buffer {block master_name name x y loads input_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 863 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  move_loads $loads $net
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $input_net
  place_at $inst $x $y
  return $inst
}

# Splits pins in halves across their longer side until every group has at
# most limit pins and spans at most span (half perimeter, database units).
proc split_groups {pins limit span} {
  set places [lmap pin $pins {centre [$pin getInst]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && $width + $height <= $span || [llength $pins] < 2} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap pin $pins place $places {list $pin {*}$place}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_groups $first $limit $span] [split_groups $second $limit $span]]
}

proc is_clock_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# CLOCK ROOTS
# Every tree starts at the output of its clock mux, which is made SLVT.
set roots [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_clock_mux_(core|lane([0-3]))[./]u_mux$} $name -> which lane]} {
    swap_master $inst AO22x2_ASAP7_75t_SL
    dict set roots [expr {$which eq "core" ? "core" : "lane$lane"}] [[$inst findITerm Y] getNet]
  }
}
if {[dict size $roots] != 5} {
  utl::error FLW 864 "expected five clock muxes, found [dict size $roots]"
}

# LEAVES
# The last stage of every tree drives at most 18 registers within 40 um, which
# keeps the edge at the registers near 60 ps at the slow corner. A clock gate
# with more or wider-spread registers is copied, each copy taking one group,
# and registers without a gate get a leaf buffer for each group. Each SRAM
# gets a leaf buffer of its own at its clock pin. Every register and SRAM then
# sits exactly one cell behind the upper tree, where the stock builder would
# have put the SRAMs on a macro tree well ahead of their registers. Gates and
# leaf buffers are SLVT, as is every cell of the tree, to keep the insertion
# delay of the strip's six stages inside the budget. The leaf buffer is the
# weakest that matches a gate's delay.
set leaf_limit 18
set leaf_span [expr {40 * $dbu}]
set leaf_master BUFx4f_ASAP7_75t_SL
dict for {domain root} $roots {
  set plain {}
  set copies 0
  set srams 0
  foreach iterm [load_pins $root] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [$iterm getBBox]
      set macro [$inst getBBox]
      set x [expr {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax] ? [$macro xMin] - $dbu : [$macro xMax] + $dbu}]
      clock_buffer $block $leaf_master clock_leaf_[string map {. _} [$inst getName]] $x \
        [expr {([$pin yMin] + [$pin yMax]) / 2}] [list $iterm] $root
      incr srams
      continue
    }
    if {![is_clock_gate $iterm]} {
      lappend plain $iterm
      continue
    }
    set gate [$iterm getInst]
    swap_master $gate [regsub {_[A-Z]+$} [[$gate getMaster] getName] _SL]
    set gated [[$gate findITerm GCLK] getNet]
    set groups [split_groups [load_pins $gated] $leaf_limit $leaf_span]
    place_at $gate {*}[mean_place [lindex $groups 0]]
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      move_loads $group $net
      [$copy findITerm GCLK] connect $net
      place_at $copy {*}[mean_place $group]
      incr copies
    }
  }
  set index 0
  foreach group [split_groups $plain $leaf_limit $leaf_span] {
    clock_buffer $block $leaf_master clock_leaf_${domain}_$index {*}[mean_place $group] $group $root
    incr index
  }
  puts "clock leaves: $domain gates copied $copies times, [llength $plain] registers without a gate under $index leaf buffers, $srams SRAMs"
}

# GATE TEST ENABLES
# A gate's copies share its test enable, and the gates have moved to their
# registers. The enable is constant in both timed modes, so no repair buffers
# it again. A net whose pins are now more than 16 or spread over more than
# 30 um gets a buffer for every group of 16 neighbours.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    dict set enable_nets [$net getName] $net
  }
}
set enable_buffers 0
dict for {name net} $enable_nets {
  set groups [split_groups [load_pins $net] 16 [expr {30 * $dbu}]]
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    # A netlist holds cells and nets in one name space, so the buffer's name
    # must differ from its output net's.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_enable_buffer_$index]
    set branch [odb::dbNet_create $block ${name}_enable_$index]
    move_loads $group $branch
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    place_at $buffer {*}[mean_place $group]
    incr index
    incr enable_buffers
  }
}
puts "gate test enables: $enable_buffers buffers"

# TAPS
# Taps are strong buffers that each feed up to 16 leaf cells within 30 um.
set tap_limit 16
set tap_span [expr {30 * $dbu}]
set tap_master BUFx12f_ASAP7_75t_SL
proc add_taps {block domain pins input_net limit span master} {
  set index 0
  set taps {}
  foreach group [split_groups $pins $limit $span] {
    set tap [clock_buffer $block $master clock_tap_${domain}_$index {*}[mean_place $group] $group $input_net]
    lappend taps [$tap findITerm A]
    incr index
  }
  return $taps
}

# CORE TRUNK
# clk_core runs from its mux at the west end to a strong buffer at the middle
# of the strip, which feeds four branch buffers at the centres of the
# strip's quarters over one symmetric net. Each branch feeds the taps of its
# quarter. Every register is then the same number of cells from the mux, and
# the trunk's wires are alike in length.
set ::clock_trunk_nets {}
set core_root [dict get $roots core]
set leaf_inputs [load_pins $core_root]
set places [lmap pin $leaf_inputs {centre [$pin getInst]}]
set xs [lmap place $places {lindex $place 0}]
set ys [lmap place $places {lindex $place 1}]
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set trunk_y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set quarter [expr {($east - $west) / 4.0}]

lassign [centre [[$core_root getFirstOutput] getInst]] mux_x mux_y
set entry [clock_buffer $block BUFx16f_ASAP7_75t_SL clock_trunk_entry $mux_x $mux_y {} $core_root]
set middle [clock_buffer $block BUFx24_ASAP7_75t_SL clock_trunk_middle [expr {round(($west + $east) / 2.0)}] $trunk_y \
  {} [[$entry findITerm Y] getNet]]
lappend ::clock_trunk_nets clock_trunk_entry clock_trunk_middle
for {set branch 0} {$branch < 4} {incr branch} {
  set pins {}
  foreach pin $leaf_inputs x $xs {
    if {min(3, int(($x - $west) / $quarter)) == $branch} {
      lappend pins $pin
    }
  }
  set x [expr {round($west + ($branch + 0.5) * $quarter)}]
  set buffer [clock_buffer $block BUFx16f_ASAP7_75t_SL clock_branch_$branch $x $trunk_y {} [[$middle findITerm Y] getNet]]
  set taps [add_taps $block core$branch $pins [[$buffer findITerm Y] getNet] $tap_limit $tap_span $tap_master]
  puts [format "clock trunk: branch %d at x %.1f um feeds %d taps and %d leaf cells" $branch [expr {$x / double($dbu)}] \
    [llength $taps] [llength $pins]]
}
puts [format "clock trunk: x %.1f to %.1f um at y %.1f um" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
  [expr {$trunk_y / double($dbu)}]]

# LANE TREES
# A lane's mux drives a buffer beside it, which feeds the taps of the lane's
# region.
set ::clock_tap_nets {}
foreach lane {0 1 2 3} {
  set root [dict get $roots lane$lane]
  set leaf_inputs [load_pins $root]
  lassign [centre [[$root getFirstOutput] getInst]] mux_x mux_y
  set entry [clock_buffer $block BUFx12f_ASAP7_75t_SL clock_lane${lane}_entry $mux_x $mux_y {} $root]
  set taps [add_taps $block lane$lane $leaf_inputs [[$entry findITerm Y] getNet] $tap_limit $tap_span $tap_master]
  puts "clock lane $lane: [llength $taps] taps feed [llength $leaf_inputs] leaf cells"
}

foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    lappend ::clock_tap_nets [$net getName]
  }
}

# TREE BUILDER
# The trees are built above. The builder is asked only for the nets below the
# taps, where each tap already drives its few leaf cells.
set ::env(CTS_ARGS) [list -clk_nets $::clock_tap_nets -buf_list $::env(CTS_BUF_LIST)]

if {[file exists $::env(PROJECT_DIR)/tools/hooks/clock_tree.tcl]} {
  source $::env(PROJECT_DIR)/tools/hooks/clock_tree.tcl
}
