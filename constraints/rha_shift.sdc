# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Latencies come from the built trees once the layout flow sets clock_tree_built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so their delays get 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# MODE
# Shift mode: all five clock muxes pass scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clock pins reach only the deselected mux inputs here, so holding them low
# cuts no timed path.
set_case_analysis 0 [get_ports {clk_core rxclk*}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# The tester drives and samples every port on scan_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {lane*_data* res_ready scan_in* scan_en}]
set_input_delay {*}$outside -max 4000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# The raw resets stay asynchronous in shift mode and may only reach the flops of the reset
# synchronizers, which test_mode holds released behind them. A 500 ps bound keeps them short,
# and they have no hold relation with scan_clk.
set reset_ports [get_ports {core_rst_n lane*_rst_n}]
set reset_flops [get_cells *reset_sync*.*]
set_max_delay 500 -ignore_clock_latency -from $reset_ports -to $reset_flops
set_false_path -hold -from $reset_ports -to $reset_flops
