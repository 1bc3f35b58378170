source [file join [file dirname [info script]] .. .. .. constraints rha_func.sdc]

# FAULTS
# The cell that drives the clock pin of u_lane1.wr_gray[0] is made ten times
# slower, which puts its branch of rxclk1 over the insertion and skew limits.
foreach cell [get_cells u_lane1.wr_gray*] {
    if {[regexp {^u_lane1\.wr_gray\[0\]} [get_full_name $cell]]} {
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
}
set clock_net [get_nets -of_objects $clock_pin]
set driver [get_pins -of_objects $clock_net -filter "direction == output"]
set_timing_derate -late 10.0 -cell_delay [get_cells -of_objects $driver]

# A clock-path slew limit that no tree meets.
set_max_transition -clock_path 5 [get_clocks rxclk1]
