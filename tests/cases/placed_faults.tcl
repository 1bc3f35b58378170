source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# TURNED MACRO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# OPEN SUPPLY PIN
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# UNCONSTRAINED OUTPUT
set net [[[$block findBTerm res_valid] getNet] getName]
set bterm [odb::dbBTerm_create [$block findNet $net] spare_out]
$bterm setIoType OUTPUT

write_db $::env(RESULTS_DIR)/3_place.odb
