# Slack of the paths through the metal-only fix's muxes, one line a field bit:
# field, corner, worst setup and hold slack in ps through the mux output.
source [file join [file dirname [info script]] load_timing.tcl]

set block [ord::get_db_block]
set found 0
foreach net [lsort [lmap net [$block getNets] {
  if {[string match metal_field_* [$net getName]] && ![string match *_inner [$net getName]]} { $net getName } else { continue }
}]] {
  set driver ""
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    fail_to_run "net $net has no driver"
  }
  set pin [get_pins $driver]
  set setup [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    fail_to_run "no timed path through $driver"
  }
  puts [format "field %s %s %s setup %.1f hold %.1f endpoint %s" [string range $net 12 end] $corner $driver \
    [get_property $setup slack] [get_property $hold slack] [get_full_name [$setup pin]]]
  incr found
}
if {$found != 9} {
  fail_to_run "$found field muxes found, expected 9"
}
