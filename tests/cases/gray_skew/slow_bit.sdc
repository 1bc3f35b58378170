source [file join [file dirname [info script]] .. .. .. constraints rha_func.sdc]

# FAULTS
# The cell that drives bit 3 of lane 2's write pointer into its first
# synchronizer stage is made forty times slower, over both the delay and the
# spread limits.
foreach cell [get_cells u_lane2.u_wr_gray_sync.sync_stage1*] {
    if {[regexp {^u_lane2\.u_wr_gray_sync\.sync_stage1\[3\]} [get_full_name $cell]]} {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                set data_pin $pin
            }
        }
    }
}
set driver [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
set_timing_derate -late 40.0 -cell_delay [get_cells -of_objects $driver]
