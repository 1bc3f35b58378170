source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_START_ODB)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "the layout has no instance $name"
  }
  return $inst
}

# A cone end is a register, clock gate or macro output, an input port or a
# constant, and it is found in the layout by that instance's or port's name.
proc end_net {block end} {
  lassign $end kind name pin
  switch $kind {
    pin {
      set iterm [[find_inst $block $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 922 "$name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[regsub -all {\W} $name _]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 923 "the layout has no connected port $name"
      }
      return [$bterm getNet]
    }
    tie {
      set cell [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [$block findInst eco_tie_$name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_tie_$name]
        set net [odb::dbNet_create $block eco_net_tie_$name]
        [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
        lappend ::added $inst
      }
      return [[$inst findITerm [expr {$name ? "H" : "L"}]] getNet]
    }
    net {
      if {[dict exists $::reused $name]} {
        return [dict get $::reused $name]
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  utl::error FLW 924 "unknown cone end $end"
}

# GATES ALREADY IN THE LAYOUT
# A cone gate whose like (same function, same nets on the same pins) is in
# the layout is not copied: its output net serves. Drive strength and Vt
# may differ, since repair resized the released gates.
proc function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] {}
}

proc known_net {block end} {
  lassign $end kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        return NULL
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    net {
      return [expr {[dict exists $::reused $name] ? [dict get $::reused $name] : "NULL"}]
    }
  }
  return NULL
}

# Buffers and delay cells that repair put on a net are looked through, and
# a net is known by the net at the head of such a chain. Inverter pairs are
# not looked through, because the gates found behind them were far-off x1
# gates on the slowest paths. With them the ECO lost 14 ps of setup at the
# slow corner in the router's timing, and 2 ps without.
proc buffer {inst} {
  expr {[function [$inst getMaster]] in {BUF HB1 HB2 HB3 HB4}}
}

proc signal {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![buffer $driver] || [[$driver findITerm A] getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc head_net {block net} {
  $block findNet [signal $net]
}

# Inputs that a gate's function may swap (those of AND2, or A1 and A2 of an
# AO22) are compared as a set.
proc input_group {function pin} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]+$} $function]} {
    return all
  }
  if {[regexp {^([A-Z])[0-9]+$} $pin -> letter]} {
    return $letter
  }
  return $pin
}

proc input_signature {function pins} {
  set groups [dict create]
  foreach {pin name} $pins {
    dict lappend groups [input_group $function $pin] $name
  }
  set signature {}
  foreach group [lsort [dict keys $groups]] {
    lappend signature $group [lsort [dict get $groups $group]]
  }
  return $signature
}

proc existing_gate {block master pins} {
  set inputs {}
  set output ""
  set first NULL
  foreach {pin end} $pins {
    set mterm [$master findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $pin
      continue
    }
    set net [known_net $block $end]
    if {$net eq "NULL"} {
      return NULL
    }
    dict set inputs $pin [signal $net]
    set first $net
  }
  if {$output eq "" || $first eq "NULL"} {
    return NULL
  }
  set kind [function $master]
  set wanted [input_signature $kind $inputs]
  foreach net [tree_nets [head_net $block $first]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match eco_* [$inst getName]] || [function [$inst getMaster]] ne $kind} {
        continue
      }
      set found {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend found [[$other getMTerm] getName] [signal [$other getNet]]
        }
      }
      set out [$inst findITerm $output]
      if {[input_signature $kind $found] eq $wanted && $out ne "NULL" && [$out getNet] ne "NULL"} {
        return $inst
      }
    }
  }
  return NULL
}

# NEW GATES
set added {}
set reused [dict create]
set kept {}
foreach gate $eco_gates {
  lassign $gate name cell pins
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 925 "the layout already has an instance $name"
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 926 "no master $cell"
  }
  set like [existing_gate $block $master $pins]
  if {$like ne "NULL"} {
    foreach {pin end} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set reused [lindex $end 1] [[$like findITerm $pin] getNet]
      }
    }
    lappend kept "$name [$like getName]"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin end} $pins {
    [$inst findITerm $pin] connect [end_net $block $end]
  }
  lappend added $inst
}
puts "eco cones: [llength $kept] cone gates found in the layout"

# CHANGED REGISTERS
# Only the functional D pin moves to the new cone. The scan flop's SI and SE
# keep their chain and enable.
set old_nets {}
foreach entry $eco_registers {
  lassign $entry name end
  set d [[find_inst $block $name] findITerm D]
  set old [$d getNet]
  $d disconnect
  $d connect [end_net $block $end]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  puts "eco cones: $name D from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [[$d getNet] getName]"
}

# DEAD GATES
# Gates of the old cones that drive nothing any more go, one level after the
# other. Registers, clock gates, macros, ties, taps, fill and clock nets stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] in {CLOCK RESET SCAN}} {
      return 0
    }
  }
  return 1
}

set removed {}
set touched_inputs {}
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
    continue
  }
  set inst [lindex $drivers 0]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend pending {*}$inputs
  lappend touched_inputs {*}$inputs
}

# LISTS
# Nets whose pins changed are routed again, so they are listed for the global
# route stage: those of the new cells, the registers' old D nets and the
# inputs of removed cells.
set touched [concat $old_nets $touched_inputs]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set list_file [open $::env(ECO_LIST_DIR)/nets_touched.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $list_file $name
  }
}
close $list_file
set list_file [open $::env(ECO_LIST_DIR)/cells_added.txt w]
foreach inst $added {
  puts $list_file "[$inst getName] [[$inst getMaster] getName]"
}
close $list_file
set list_file [open $::env(ECO_LIST_DIR)/cells_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $list_file [join $entry " "]
}
close $list_file
set list_file [open $::env(ECO_LIST_DIR)/cells_reused.txt w]
puts $list_file [join $kept "\n"]
close $list_file
puts "eco cones: [llength $added] cells added, [llength $removed] cells removed"

orfs_write_db $::env(RESULTS_DIR)/eco_1_cones.odb
