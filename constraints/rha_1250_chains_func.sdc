# 1.25 GHz GRADE, FUNCTIONAL MODE
# Each period is set once here. The recovered clocks run at half the core rate
# and are timed at +300 ppm, rounded down to the picosecond, as the bench drives
# them. The port budget of the scan pins is 40% of the core period. Every other
# figure is an absolute budget that the base grade's constraints share.
set core_period 800
set lane_nominal [expr {2 * $core_period}]
set lane_period [expr {int(floor($lane_nominal / 1.0003))}]
set port_budget [expr {0.4 * $core_period}]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
foreach lane {0 1 2 3} {
    create_clock -name rxclk$lane -period $lane_period [get_ports rxclk$lane]
}
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks rxclk*]
set_clock_uncertainty -hold 10 [all_clocks]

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
# Functional mode: every clock mux passes its functional clock and no scan flop shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the deselected mux inputs here, so holding it low cuts no timed path.
set_case_analysis 0 [get_ports scan_clk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# LANE INPUTS
# The SerDes times each lane word against its recovered clock at our pin.
foreach lane {0 1 2 3} {
    set_input_delay -clock rxclk$lane -max 800 [get_ports lane${lane}_data*]
    set_input_delay -clock rxclk$lane -min 100 [get_ports lane${lane}_data*]
}

# RESULT PORT
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 470 [get_ports {res_data* res_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_data* res_valid}]
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# SCAN PORTS
# Chains 0 to 7 hold clk_core registers and chain 8+N those of rxclkN, so each scan pin is
# timed in its own chain's domain while scan_en is low.
for {set chain 0} {$chain < 8} {incr chain} {
    set_input_delay {*}$core_outside -max $port_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_outside -max $port_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach lane {0 1 2 3} {
    set chain [expr {8 + $lane}]
    set lane_outside [at_mean_arrival rxclk$lane]
    set_input_delay {*}$lane_outside -max $port_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_outside -max $port_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Reset assertion is asynchronous and release is synchronized in each domain. The raw resets
# may only reach the flops of the reset synchronizers, where a 500 ps bound keeps them
# short, and they have no hold relation with any clock.
set reset_ports [get_ports {core_rst_n lane*_rst_n}]
set reset_flops [get_cells *reset_sync*.*]
set_max_delay 500 -ignore_clock_latency -from $reset_ports -to $reset_flops
set_false_path -hold -from $reset_ports -to $reset_flops

# LANE CROSSINGS
# The write pointer, the overflow toggle and the reset report of each lane reach clk_core
# only through two-stage synchronizers. The paths into their first stages are bounded at
# 500 ps without clock latency in place of a setup check, and get no hold check.
set core_first_stages [get_cells {u_lane*.u_wr_gray_sync.sync_stage1* u_lane*.u_overflow_sync.sync_stage1* u_lane*.u_running_sync.sync_stage1*}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks rxclk*] -to $core_first_stages
set_false_path -hold -from [get_clocks rxclk*] -to $core_first_stages

# The read pointer goes back to rxclkN the same way.
set lane_first_stages [get_cells u_lane*.u_rd_gray_sync.sync_stage1*]
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk_core] -to $lane_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $lane_first_stages

# A buffer entry is read into the lane output register only after its write pointer has
# passed the synchronizer, at least two core cycles after the write, so it gets the same
# bound as the pointers.
set lane_words [get_cells {u_lane*.word[*]*}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks rxclk*] -to $lane_words
set_false_path -hold -from [get_clocks rxclk*] -to $lane_words

# SCAN LINKS BETWEEN TREES
# Each core chain carries a lane segment, entered and left through a lock-up
# latch clocked by the launching tree. The scan flop's SI checks hold whatever
# scan_en is, so with scan_en at 0 each latch to SI path is timed between
# asynchronous clocks. It is bounded at 500 ps without clock latency like the
# lane crossings, and its hold is timed in shift mode, where both ends run on
# scan_clk.
set scan_lockups [get_cells {
    scan_lockup_0_0 scan_lockup_0_1 scan_lockup_1_0 scan_lockup_1_1
    scan_lockup_2_0 scan_lockup_2_1 scan_lockup_3_0 scan_lockup_3_1
    scan_lockup_4_0 scan_lockup_4_1 scan_lockup_5_0 scan_lockup_5_1
    scan_lockup_6_0 scan_lockup_6_1 scan_lockup_7_0 scan_lockup_7_1
}]
set_max_delay 500 -ignore_clock_latency -from $scan_lockups
set_false_path -hold -from $scan_lockups
