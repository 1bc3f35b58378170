# The lane regions have steered global placement. Legalization, the clock
# tree and the repairs work without them, because cells added later belong to
# no lane and would be pushed out of the regions.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
