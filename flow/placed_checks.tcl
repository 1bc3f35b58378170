source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures {}

proc failed {list_name message} {
  upvar 1 $list_name failures
  lappend failures $message
  puts "FAIL $message"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_text -> count]} {
  failed failures "$count unconstrained endpoints"
  puts $setup_text
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's SDC is read again on the placed design, and every object that
# it names and that is not found counts.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.* not found\.$} $sdc_text]
if {[llength $unmatched] > 0} {
  failed failures "[llength $unmatched] SDC lines match nothing"
  puts [join $unmatched "\n"]
}

# MACROS
set tech [[ord::get_db] getTech]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failed failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    failed failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failed failures "macro $name leaves the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    failed failures "macro $name is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    failed failures "macro $name has $off_track pins off the M4 tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      failed failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} violations]} {
  failed failures "check_placement: $violations"
} elseif {$violations > 0} {
  failed failures "$violations placement violations"
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  failed failures "$open_supplies supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} connected] || $connected != 1} {
    failed failures "supply $net_name is not one connected grid"
  }
}

write_def $::env(PLACED_DEF)

if {[llength $failures] > 0} {
  utl::error FLW 851 "placed design fails [llength $failures] checks: [join $failures {; }]"
}
puts "placed checks: every check passed"
