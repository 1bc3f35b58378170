# SETTINGS
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lengths [expr {[info exists ::env(WIRE_LENGTHS)] ? $::env(WIRE_LENGTHS) : {0 10 20 40 60 80 100}}]
set layer [expr {[info exists ::env(WIRE_LAYER)] ? $::env(WIRE_LAYER) : "M2"}]
set segments [expr {[info exists ::env(WIRE_SEGMENTS)] ? $::env(WIRE_SEGMENTS) : 20}]
set input_slew [expr {[info exists ::env(WIRE_INPUT_SLEW)] ? $::env(WIRE_INPUT_SLEW) : 20}]
set work_dir [expr {[info exists ::env(WIRE_COST_DIR)] ? $::env(WIRE_COST_DIR) : "build/spare/wire_cost"}]
file mkdir $work_dir

# LAYER RC
# The values are read from the platform's setRC.tcl, which plain STA cannot
# source. They are in kohm and fF per um, the Liberty units.
set stream [open $platform_dir/setRC.tcl]
set rc_text [read $stream]
close $stream
if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> r_per_um c_per_um]} {
  puts "wire cost: no set_layer_rc line for $layer in $platform_dir/setRC.tcl"
  exit 1
}
if {[lindex $lengths 0] != 0} {
  puts "wire cost: the first length must be 0, the reference without a wire"
  exit 1
}

# NETLIST
# One buffer and inverter pair per length, so a single timing update covers all.
set stream [open $work_dir/wire_cost.v w]
set ports {}
for {set index 0} {$index < [llength $lengths]} {incr index} {
  lappend ports $index
}
puts $stream "module wire_cost ([join [concat [lmap index $ports {set _ in$index}] [lmap index $ports {set _ out$index}]] {, }]);"
foreach index $ports {
  puts $stream "  input in$index;"
  puts $stream "  output out$index;"
  puts $stream "  wire w$index;"
  puts $stream "  BUFx2_ASAP7_75t_R drive$index (.A(in$index), .Y(w$index));"
  puts $stream "  INVx1_ASAP7_75t_R load$index (.A(w$index), .Y(out$index));"
}
puts $stream "endmodule"
close $stream

# PARASITICS
# Each wire is a ladder of equal pi segments. The zero length has no entry, so
# its net holds only the inverter's pin capacitance.
set stream [open $work_dir/wire_cost.spef w]
puts $stream "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"wire_cost\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"wire_cost.tcl\""
puts $stream "*VERSION \"1\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $stream "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n"
foreach index $ports length $lengths {
  if {$length == 0} {
    continue
  }
  set resistance [expr {$r_per_um * $length}]
  set capacitance [expr {$c_per_um * $length}]
  set nodes [list drive$index:Y]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes w$index:$node
  }
  lappend nodes load$index:A
  puts $stream "*D_NET w$index $capacitance\n*CONN\n*I drive$index:Y O\n*I load$index:A I\n*CAP"
  for {set node 0} {$node <= $segments} {incr node} {
    set share [expr {($node == 0 || $node == $segments) ? 0.5 : 1.0}]
    puts $stream "[expr {$node + 1}] [lindex $nodes $node] [expr {$share * $capacitance / $segments}]"
  }
  puts $stream "*RES"
  for {set segment 0} {$segment < $segments} {incr segment} {
    puts $stream "[expr {$segment + 1}] [lindex $nodes $segment] [lindex $nodes [expr {$segment + 1}]] [expr {$resistance / $segments}]"
  }
  puts $stream "*END\n"
}
close $stream

# TIMING
foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] {
  read_liberty $library
}
# OpenROAD links into its database, which needs the technology and cell views.
if {[info commands read_lef] ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_verilog $work_dir/wire_cost.v
link_design wire_cost
read_spef $work_dir/wire_cost.spef
set_delay_calculator arnoldi
set_input_transition $input_slew [all_inputs]
set_load 0 [all_outputs]

# A pin's arrival property read before any path search crashes STA 3.1, so one
# search runs first.
find_timing_paths -unconstrained -path_delay max -group_path_count [llength $ports]

# TABLE
puts "Wire cost at SS (RVT, [file tail $library]), $layer wire from setRC.tcl:"
puts [format "%.1f ohm and %.4f fF per um, $segments pi segments, %s ps at the buffer input" \
  [expr {$r_per_um * 1000}] $c_per_um $input_slew]
puts "BUFx2_ASAP7_75t_R drives the wire into one INVx1_ASAP7_75t_R input. The delay runs from"
puts "the buffer's input to the inverter's input, the worse of rise and fall.\n"
puts [format "%10s %10s %10s %10s %10s %10s" "length um" "R ohm" "C fF" "delay ps" "added ps" "slew ps"]
foreach index $ports length $lengths {
  set pin [get_pins load$index/A]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$length == 0} {
    set base_rise $rise
    set base_fall $fall
  }
  puts [format "%10s %10.0f %10.2f %10.1f %10.1f %10.1f" $length [expr {$r_per_um * $length * 1000}] \
    [expr {$c_per_um * $length}] [expr {max($rise, $fall)}] \
    [expr {max($rise - $base_rise, $fall - $base_fall)}] $slew]
}
