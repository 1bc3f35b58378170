source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing

# ESTIMATED POWER
# No workload has run yet, so every input toggles at 20% a cycle. The SRAMs
# get the power that the specification counts for them.
set_power_activity -input -activity 0.2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0035 -corner slow }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.006 -corner slow }
  }
}
report_power -corner slow

# STATIC DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(REPORTS_DIR)/$net.vsrc \
    -voltage_file $::env(REPORTS_DIR)/$net.voltage.csv
}
