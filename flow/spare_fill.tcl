source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_4_route.odb
set block [ord::get_db_block]

# FILL
# Only the island windows lost their fill, so only the sites that the spares
# left free there get new fillers.
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match SPARE_FILLER_* [$inst getName]]} {
    incr added
  }
}
puts "spare fill: $added new fillers"
check_placement

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
