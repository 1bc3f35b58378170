# GLOBAL ROUTE OVERFLOW
# Detailed routing starts only from a global route with no gcell over its
# adjusted capacity on any layer. GRT_CHECK_DB names the database to read.
read_db $::env(GRT_CHECK_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 876 "$::env(GRT_CHECK_DB) holds no global route"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set total 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set over 0
  set first ""
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
        incr over
        if {$first eq ""} {
          set first [format "(%.2f, %.2f) um" [expr {[lindex $xs $i] / 1000.0}] [expr {[lindex $ys $j] / 1000.0}]]
        }
      }
    }
  }
  puts [format "global route overflow %s: %d gcells%s" [$layer getName] $over [expr {$over ? ", first at $first" : ""}]]
  incr total $over
}
if {$total > 0} {
  utl::error FLW 877 "global route leaves $total gcells over capacity"
}
puts "global route overflow: none"
