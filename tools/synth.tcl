# COMMAND LINE
set netlist ""
set stages ""
set reports ""
set sdc ""
set platform ""
set threads 4
set slvt 1
set parameters {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -netlist { set argv [lassign $argv netlist] }
        -stages { set argv [lassign $argv stages] }
        -reports { set argv [lassign $argv reports] }
        -sdc { set argv [lassign $argv sdc] }
        -platform { set argv [lassign $argv platform] }
        -threads { set argv [lassign $argv threads] }
        -slvt { set argv [lassign $argv slvt] }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        default { lappend sources $word }
    }
}
foreach name {netlist stages reports sdc platform} {
    if {[set $name] eq ""} { error "synth.tcl: -$name is missing" }
}
if {![llength $sources]} { error "synth.tcl: no RTL sources given" }
file mkdir $reports
set_thread_count $threads

# LIBRARIES
# LVT and RVT come first and SLVT last. The SLVT twin of a cell is priced well above its
# area, so it is taken only on paths that miss the clock without it.
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    if {$vt eq "SLVT" && !$slvt} continue
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef
read_lef -library $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin for the swap after the floorplan, and scan flops come only from
# that swap. The platform bars the *x1p* and *xp* cells in layout as well.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7*}
set_layout_estimate -figures {leak_price 0.3}

# REGISTERS
# Registers keep their names, their polarity and their duplicates, because the sign-off
# comparison with the RTL pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}

# DESIGN
set rtl_options {}
foreach value $parameters { lappend rtl_options -parameter $value }
read_rtl -top rha {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
write_netlist $netlist

# REPORTS
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt

set total 0
set flops 0
set buffers 0
set slvt_cells 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match *_SL $master]} { incr slvt_cells }
}
set summary [open $reports/summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
puts $summary "slvt_cells $slvt_cells"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / max($total, 1)}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
close $summary
