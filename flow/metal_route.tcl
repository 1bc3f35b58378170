# A scratch session on the release 1.2 DEF that routes only the nets the fix
# touches. Every other net is made special, with its wiring as special wires,
# so the router treats it as fixed metal and can neither move nor rip it up.
# Only the touched nets' wiring leaves this session, spliced into the 1.2 DEF.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_START_DEF)
source $::env(METAL_PLAN_TCL)
source $::env(METAL_EDIT_TCL)
set out_dir $::env(METAL_OUT_DIR)

set listing [open $out_dir/nets_touched.txt w]
foreach name [lsort [dict keys $metal_touched]] {
  puts $listing $name
}
close $listing

set listing [open $out_dir/connections.txt w]
foreach row $metal_connections {
  puts $listing $row
}
close $listing

# JUDGEMENT BEFORE ROUTING
# The new paths are timed at SS with wires estimated from placement, in a
# session with only the slow libraries. The fix must not bring any of them
# below the worst setup slack that release 1.2 signed off.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set judge [open $out_dir/judge.txt w]
set worst 1e9
foreach bit $metal_bits {
  set field [lindex $bit 0]
  set driver [metal_driver [$block findNet metal_field_$field]]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  set slack [expr {[get_property $path slack]}]
  set worst [expr {min($worst, $slack)}]
  puts $judge [format "field %d setup %.1f ps (placement estimate, SS)" $field $slack]
}
puts $judge [format "worst new path %.1f ps, bound %.1f ps" $worst $metal_judge_setup_ps]
if {$worst < $metal_judge_setup_ps} {
  close $judge
  utl::error FLW 993 "metal fix: a new path estimates at $worst ps, under $metal_judge_setup_ps ps"
}

# HELD NETS
# Vias keep their origin: the shape's box less the via's own box.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $metal_touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held"

# ROUTE
foreach name [dict keys $metal_touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lassign $metal_route_layers bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose -congestion_report_file $out_dir/congestion.rpt
puts $judge "global route: no overflow (the router stops on overflow unless told otherwise)"
close $judge
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $out_dir/route_drc.rpt -verbose 1
write_def $out_dir/routed.def
