set block [ord::get_db_block]

# FIRST PLACEMENT
# Every pin is fixed by now, so this stage skips its own global placement.
# The chains need one to be ordered by.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# A flop's domain is the clock mux that its clock pin traces back to, through
# buffers, inverters and clock gates. Where synthesis has dissolved the mux
# into plain gates, the functional clock port behind them names it.
set ::domain_of_net [dict create]

proc domain_of_net {net depth} {
  if {$net eq "NULL" || $depth > 40} {
    return ""
  }
  set key [$net getName]
  if {[dict exists $::domain_of_net $key]} {
    return [dict get $::domain_of_net $key]
  }
  set driver [driver_of $net]
  set domain ""
  if {$driver eq "NULL"} {
    set domain ""
  } elseif {[is_bterm $driver]} {
    if {[regexp {^(clk_core|rxclk[0-3])$} [$driver getName]]} {
      set domain [$driver getName]
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {u_clock_mux_(core|lane([0-3]))([./]|$)} [plain_name $inst] -> which lane]} {
      set domain [expr {$which eq "core" ? "clk_core" : "rxclk$lane"}]
    } elseif {[string match ICG* [$master getName]]} {
      set domain [domain_of_net [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    } elseif {![$master isSequential] && ![$master isBlock]} {
      set found {}
      foreach iterm [input_iterms $inst] {
        set upstream [domain_of_net [$iterm getNet] [expr {$depth + 1}]]
        if {$upstream ne "" && $upstream ni $found} {
          lappend found $upstream
        }
      }
      set domain [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
    }
  }
  dict set ::domain_of_net $key $domain
  return $domain
}

proc domain_of {flop} {
  return [domain_of_net [[$flop findITerm CLK] getNet] 0]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers at most, from a flop of another domain
# is the first stage of a synchronizer. A chain that ended there would hand
# scan_out a crossing, so no chain ends on one.
proc source_flop {flop} {
  set net [[$flop findITerm D] getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_bterm $driver]} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $inst
    }
    if {![is_buffer $master]} {
      return NULL
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return NULL
}

# SORT FLOPS BY DOMAIN
set core_flops {}
set lane_flops [dict create 0 {} 1 {} 2 {} 3 {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [domain_of $inst]
  if {$domain eq "clk_core"} {
    lappend core_flops $inst
  } elseif {[regexp {^rxclk([0-3])$} $domain -> lane]} {
    dict lappend lane_flops $lane $inst
  } else {
    utl::error FLW 841 "scan flop [plain_name $inst] has no functional clock domain"
  }
  set source [source_flop $inst]
  if {$source ne "NULL" && [domain_of $source] ne $domain} {
    dict set first_stages [$inst getName] 1
  }
}

# ORDER BY LOCATION
# A chain runs east along the lower half of its flops and back west along the
# upper half, so that it starts and ends near the scan pins on the west edge.
proc loop_order {flops} {
  set by_y [lsort -integer -index 2 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

set chains {}
set by_y [lsort -integer -index 2 [lmap flop $core_flops {list $flop {*}[center $flop]}]]
set band_size [expr {int(ceil([llength $by_y] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $by_y [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  lappend chains [loop_order [lmap entry $band {lindex $entry 0}]]
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend chains [loop_order [dict get $lane_flops $lane]]
}

# CHAIN ENDS
for {set chain 0} {$chain < 12} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0} {
    utl::error FLW 842 "scan chain $chain has no flops"
  }
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 843 "scan chain $chain holds only synchronizer first stages"
  }
  set last [lindex $flops $index]
  lset chains $chain [concat [lreplace $flops $index $index] [list $last]]
}

# STITCH
proc output_net {flop block} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 844 "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low, through a tie cell and maybe a buffer. Once
# the port moves to its chain, that driver has no load and is removed.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]] && ![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    set inputs [input_iterms $inst]
    set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 12} {incr chain} {
  set flops [lindex $chains $chain]
  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop $block]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 845 "the netlist has no port scan_out\[$chain\]"
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL"} {
    remove_dead_drivers $tied
  }
  puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain \
    [domain_of [lindex $flops 0]] [llength $flops] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
puts $report "synchronizer first stages: [dict size $first_stages]"
close $report

# SCAN ENABLE TREE
# Groups of 32 neighbours along the chains share a BUFx4, and 16 of those
# share the next level up, until one buffer is left for the port. The buffers
# are kept from the placement's buffer removal.
proc add_buffer {block master_name level index loads} {
  set master [[ord::get_db] findMaster $master_name]
  set name "scan_en_buffer_${level}_$index"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "scan_en_${level}_$index"]
  set x 0
  set y 0
  foreach load $loads {
    lassign [center [$load getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    $load disconnect
    $load connect $net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

set enable_net [port_net $block scan_en]
set loads {}
foreach flops $chains {
  foreach flop $flops {
    lappend loads [$flop findITerm SE]
  }
}
set level 1
set group_size 32
set master_name BUFx4_ASAP7_75t_R
while {[llength $loads] > 1} {
  set inputs {}
  for {set start 0} {$start < [llength $loads]} {incr start $group_size} {
    set group [lrange $loads $start [expr {$start + $group_size - 1}]]
    lappend inputs [add_buffer $block $master_name $level [llength $inputs] $group]
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
  }}} $inputs]
  incr level
  set group_size 16
  set master_name BUFx8_ASAP7_75t_R
}
[lindex $loads 0] connect $enable_net
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan enable tree: [expr {$level - 1}] levels"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
