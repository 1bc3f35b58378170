# The release 2.0 stitch runs first and leaves its chains, its procs and the
# scan enable tree. The chains are then balanced across the clock trees and
# stitched again, with a lock-up latch at every change of tree.
source $::env(FLOW_DIR)/scan_stitch.tcl

set max_flops $::env(SCAN_MAX_CHAIN_FLOPS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  utl::error FLW 850 "no cell $::env(SCAN_LOCKUP_CELL)"
}

# GATED REGISTERS
# With scan_en at 1 the timer passes no edge through a clock gate, so the
# flops at either end of a link must hang on an ungated branch.
proc is_gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_bterm $driver]} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
  return 0
}

proc link_end {flop} {
  return [expr {![is_gated $flop] && ![dict exists $::stitch_first_stages [$flop getName]]}]
}
set ::stitch_first_stages $first_stages

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A segment end that cannot take part in a link swaps places with the
# nearest flop that can, from the segment or from the flops that the lane
# chain keeps. Lane flops are mostly buffer entries behind clock gates.
proc fix_end {segment_var kept_var index} {
  upvar 1 $segment_var segment $kept_var kept
  set end [lindex $segment $index]
  if {[link_end $end]} {
    return
  }
  set best ""
  set best_distance 0
  foreach pool {segment kept} {
    set flops [set $pool]
    for {set other 0} {$other < [llength $flops]} {incr other} {
      if {$pool eq "segment" && ($other == 0 || $other == [llength $flops] - 1)} {
        continue
      }
      set flop [lindex $flops $other]
      if {[link_end $flop] && ($best eq "" || [distance $flop $end] < $best_distance)} {
        set best [list $pool $other]
        set best_distance [distance $flop $end]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 851 "no lane flop can end a link"
  }
  lassign $best pool other
  set flop [lindex [set $pool] $other]
  lset $pool $other $end
  lset segment $index $flop
}

# SHARES
# Lane N and core chains 2N and 2N+1 share their flops in three equal parts.
# The lane flops farthest east move, the lower half to chain 2N and the upper
# half to chain 2N+1, each ordered on its own.
set segments [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_chain [expr {8 + $lane}]
  set flops [lindex $chains $lane_chain]
  set first [lindex $chains [expr {2 * $lane}]]
  set second [lindex $chains [expr {2 * $lane + 1}]]
  set share [expr {round(([llength $flops] + [llength $first] + [llength $second]) / 3.0)}]
  set first_count [expr {max(0, $share - [llength $first])}]
  set second_count [expr {max(0, $share - [llength $second])}]
  set moved_count [expr {$first_count + $second_count}]

  set by_x [lsort -integer -decreasing -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set moved [lsort -integer -index 2 [lrange $by_x 0 [expr {$moved_count - 1}]]]
  set kept [lmap entry [lrange $by_x $moved_count end] {lindex $entry 0}]
  set lower [lmap entry [lrange $moved 0 [expr {$first_count - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $moved $first_count end] {lindex $entry 0}]
  foreach chain [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] segment [list $lower $upper] {
    set segment [loop_order $segment]
    fix_end segment kept 0
    fix_end segment kept end
    dict set segments $chain $segment
  }

  set kept [loop_order $kept]
  for {set index [expr {[llength $kept] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $kept $index] getName]]} {
      break
    }
  }
  set last [lindex $kept $index]
  lset chains $lane_chain [concat [lreplace $kept $index $index] [list $last]]
}

# INSERTION
# A lane segment goes where the core chain's detour to it and back is
# shortest, between two flops that can both end a link. The core chain keeps
# its first and last flop.
set links {}
for {set chain 0} {$chain < 8} {incr chain} {
  set core [lindex $chains $chain]
  set segment [dict get $segments $chain]
  set best -1
  set best_cost 0
  for {set index 1} {$index < [llength $core]} {incr index} {
    set before [lindex $core [expr {$index - 1}]]
    set after [lindex $core $index]
    if {![link_end $before] || ![link_end $after]} {
      continue
    }
    set cost [expr {[distance $before [lindex $segment 0]] + [distance [lindex $segment end] $after]}]
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best < 0} {
    utl::error FLW 852 "core chain $chain has no place for its lane segment"
  }
  lset chains $chain [concat [lrange $core 0 [expr {$best - 1}]] $segment [lrange $core $best end]]
  lappend links [list $chain [lindex $core [expr {$best - 1}]] [lindex $segment 0]] \
    [list $chain [lindex $segment end] [lindex $core $best]]
}

foreach flops $chains {
  if {[llength $flops] > $max_flops} {
    utl::error FLW 853 "a chain of [llength $flops] flops is over the bound of $max_flops"
  }
}

# UNSTITCH
# The release 2.0 chains come apart. Scan output nets that the stitch made
# and no longer need are removed afterwards.
foreach flops $chains {
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
}
for {set chain 0} {$chain < 12} {incr chain} {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}

# LOCK-UP LATCHES
# A latch clocked by the launching flop's own clock net, open while that
# clock is low, holds the shifted bit for half a scan period past the
# launching edge. It starts where the two flops meet and is placed with the
# design.
set lockups [dict create]
set link_count [dict create]
foreach link $links {
  lassign $link chain launch capture
  set index [expr {[dict exists $link_count $chain] ? [dict get $link_count $chain] : 0}]
  dict set link_count $chain [expr {$index + 1}]
  set name "scan_lockup_${chain}_$index"
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  lassign [center $launch] launch_x launch_y
  lassign [center $capture] capture_x capture_y
  $latch setLocation [expr {($launch_x + $capture_x) / 2}] [expr {($launch_y + $capture_y) / 2}]
  $latch setPlacementStatus PLACED
  dict set lockups [$launch getName] $latch
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set link_report [open $::env(REPORTS_DIR)/scan_links.rpt w]
for {set chain 0} {$chain < 12} {incr chain} {
  set flops [lindex $chains $chain]
  set net [port_net $block "scan_in\[$chain\]"]
  set trees {}
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop $block]
    set tree [domain_of $flop]
    if {[llength $trees] == 0 || [lindex $trees end 0] ne $tree} {
      lappend trees [list $tree 1]
    } else {
      lset trees end 1 [expr {[lindex $trees end 1] + 1}]
    }
    if {[dict exists $lockups [$flop getName]]} {
      set latch [dict get $lockups [$flop getName]]
      [$latch findITerm D] connect $net
      set net [[$latch findITerm Q] getNet]
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts $report [format "chain %2d  %-8s %5d flops  trees %s  first %s  last %s" $chain \
    [domain_of [lindex $flops 0]] [llength $flops] [join [lmap tree $trees {join $tree :}] " "] \
    [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
puts $report "synchronizer first stages: [dict size $first_stages]"
close $report

foreach link $links {
  lassign $link chain launch capture
  set latch [dict get $lockups [$launch getName]]
  puts $link_report [format "%s %s %s %s %s" [$latch getName] [domain_of $launch] [domain_of $capture] \
    [plain_name $launch] [plain_name $capture]]
}
close $link_report

source $::env(FLOW_DIR)/port_buffers.tcl

set removed 0
foreach net [$block getNets] {
  if {[string match *_scan_out [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "balanced chains: [llength $links] lock-up latches, $removed unused scan output nets removed"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
puts [exec cat $::env(REPORTS_DIR)/scan_links.rpt]
