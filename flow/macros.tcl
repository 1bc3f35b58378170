set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set least_space 16.2                    ;# 14 um of tapped rows plus both row halos

# FIND MACROS
# A bank's SRAM is the fakeram_256x64 whose path names the bank, either as a
# generate index (gen_bank[3]) or as an instance (u_bank3).
set bank_macros [dict create]
set queue_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set path [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x128"} {
    lappend queue_macros $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {(?:gen_bank\[|u_bank)([0-7])\]?[./]} $path -> bank]} {
      utl::error FLW 801 "SRAM $path belongs to no counter bank"
    }
    if {[dict exists $bank_macros $bank]} {
      utl::error FLW 802 "bank $bank has two SRAMs"
    }
    dict set bank_macros $bank $inst
  }
}
if {[dict size $bank_macros] != 8 || [llength $queue_macros] != 1} {
  utl::error FLW 803 "expected 8 bank SRAMs and one queue, found [dict size $bank_macros] and [llength $queue_macros]"
}
set queue [lindex $queue_macros 0]
set bank_width [expr {[[[dict get $bank_macros 0] getMaster] getWidth] / double($dbu)}]
set queue_width [expr {[[$queue getMaster] getWidth] / double($dbu)}]

# SPACING
# Neighbouring pairs stand back to back, so no sliver of rows is left between
# them. Six spaces share the free length equally: the west end, the four pin
# channels and the collector's space before the queue.
set space [expr {($core_right - $core_left - 8 * $bank_width - $queue_width) / 6.0}]
if {$space < $least_space} {
  utl::error FLW 804 [format "macro spaces of %.2f um leave rows too short for taps (need %.2f)" $space $least_space]
}

# PAIRS AND QUEUE
# Each pair faces its pin edges into one common channel: the left SRAM is
# mirrored (MY), the right one stays R0, and both sit on the core's south edge.
set x [expr {$core_left + $space}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [dict get $bank_macros [expr {2 * $pair}]]
  set right [dict get $bank_macros [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $bank_width + $space}]
  place_macro -macro_name [$right getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $bank_width}]
}
place_macro -macro_name [$queue getName] -location [list [expr {$core_right - $queue_width}] $core_bottom] -orientation R0

# REPORT
foreach inst [concat [dict values $bank_macros] $queue] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s x %8.3f .. %8.3f  y %7.3f .. %7.3f" [string map {\\ {}} [$inst getName]] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "macro spaces %.3f um" $space]
