# The spliced DEF becomes the variant's filled database for the final report
# and the GDS merge. Placement, fill and every held net are the 1.2 DEF's.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)
set block [ord::get_db_block]

# SPARES
# The used spares and the tie cells stay dont_touch, as in release 1.2.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
