source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# ONE MODE AND CORNER
# Each view is written in a session with only its corner's libraries, because
# with several corners loaded a view can take another corner's clock-to-output.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 895 "no libraries for corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC has no set_driving_cell, which the model would count into every
# arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEW_DIR)
set name rha_${mode}_$corner
write_timing_model -library_name $name -cell_name rha $views/$name.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rha.lef
}
