# COMMAND LINE
# -units names the table. Every other word goes to synth.tcl, which runs as it stands,
# so that this build keeps the layout build's libraries, cells and register rules.
set units_file ""
set words {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {$word eq "-units"} {
        set argv [lassign $argv units_file]
    } else {
        lappend words $word
    }
}
if {$units_file eq ""} { error "synth_units.tcl: -units is missing" }
set argv $words
set units_dir [file dirname $units_file]
file mkdir $units_dir

# HIERARCHY
# Every module is kept. Logic is still optimised across the borders and only then grouped
# into the modules, so the cells stay close to those of the flat build.
rename read_rtl read_rtl_plain
proc read_rtl {args} {
    set_keep_hierarchy -all -across
    read_rtl_plain {*}$args
}

# CONSTRAINTS
# The constraints name registers by their flat names (u_lane0.u_wr_gray_sync.sync_stage1),
# which a kept hierarchy spells with slashes, and the crossing exceptions would be dropped.
# The file is read through a copy in which get_cells also takes the flat spelling.
set sdc_prologue {
rename get_cells get_cells_kept
proc get_cells {args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        return [get_cells_kept {*}$args]
    }
    if {![info exists ::flat_cells]} {
        set ::flat_cells {}
        foreach cell [get_cells_kept -hierarchical *] {
            if {![get_property $cell is_hierarchical]} {
                lappend ::flat_cells [string map {/ .} [get_full_name $cell]] $cell
            }
        }
    }
    set found {}
    foreach pattern [lindex $args 0] {
        if {[string first . $pattern] < 0} {
            lappend found {*}[get_cells_kept $pattern]
            continue
        }
        set glob [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
        set count 0
        foreach {name cell} $::flat_cells {
            if {[string match $glob $name]} {
                lappend found $cell
                incr count
            }
        }
        if {$count == 0} { error "get_cells: no register has the flat name $pattern" }
        puts "units: $pattern names $count cells"
    }
    return $found
}
}
rename read_sdc read_sdc_plain
proc read_sdc {args} {
    set source [lindex $args end]
    set copy $::units_dir/[file tail $source]
    set input [open $source]
    set text [read $input]
    close $input
    set output [open $copy w]
    puts $output "# Written by tools/synth_units.tcl from $source for a build with every module kept."
    puts $output $::sdc_prologue
    puts -nonewline $output $text
    close $output
    read_sdc_plain {*}[lrange $args 0 end-1] $copy
}

# INSTANCES
# The instances are listed before synthesis, which leaves only leaf cells to queries.
rename synthesize synthesize_plain
proc synthesize {args} {
    set ::modules {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            dict set ::modules [get_full_name $cell] [regsub {(\$|__).*$} [get_property $cell ref_name] {}]
        }
    }
    synthesize_plain {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# UNITS
# A cell counts in the module of its innermost instance; macros are left out, as in the
# flat build's summary.
set totals {}
proc add {module field value} {
    dict set ::totals $module $field [expr {[dict get $::totals $module $field] + $value}]
}
foreach module [lsort -unique [concat rha [dict values $modules]]] {
    dict set totals $module {instances 0 cells 0 flops 0 area 0.0}
}
dict set totals rha instances 1
foreach module [dict values $modules] {
    add $module instances 1
}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set path [split [get_full_name $cell] /]
    set module rha
    for {set depth [expr {[llength $path] - 1}]} {$depth > 0} {incr depth -1} {
        set instance [join [lrange $path 0 [expr {$depth - 1}]] /]
        if {[dict exists $modules $instance]} {
            set module [dict get $modules $instance]
            break
        }
    }
    set master [get_property $cell ref_name]
    add $module cells 1
    add $module area [get_property $cell area]
    if {[string match DFF* $master] || [string match SDF* $master]} { add $module flops 1 }
}

set table [open $units_file w]
puts $table "unit,instances,cells,flops,area_um2"
dict for {module figures} $totals {
    puts $table [format "%s,%d,%d,%d,%.3f" $module {*}[lmap field {instances cells flops area} {dict get $figures $field}]]
}
close $table
