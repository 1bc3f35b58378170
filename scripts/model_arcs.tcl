proc fail_to_run {message} {
  puts "FAIL $message"
  exit 1
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail_to_run "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail_to_run "$variable $::env($variable) cannot be read"
  }
  return $::env($variable)
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set netlist [required_file NETLIST]
set spef [required_file SPEF]
set sdc_file [required_file SDC]
if {![info exists ::env(FIGURES)] || $::env(FIGURES) eq ""} {
  fail_to_run "FIGURES is not set"
}
set slew [setting SLEW 40]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# ARC GROUPS
# {name kind ports clock}: setup and hold from inputs, clock-to-output to outputs.
switch $mode {
  func {
    set groups {}
    foreach lane {0 1 2 3} {
      lappend groups [list lane${lane}_data input lane${lane}_data* rxclk$lane]
    }
    lappend groups {res_ready input res_ready clk_core} {res_data output res_data* clk_core} \
      {res_valid output res_valid clk_core}
  }
  shift {
    set groups {}
    foreach lane {0 1 2 3} {
      lappend groups [list lane${lane}_data input lane${lane}_data* scan_clk]
    }
    lappend groups {res_ready input res_ready scan_clk} {scan_in input scan_in* scan_clk} \
      {res_data output res_data* scan_clk} {res_valid output res_valid scan_clk} \
      {scan_out output scan_out* scan_clk}
  }
  default { fail_to_run "mode $mode is neither func nor shift" }
}
set clock_ports {clk_core rxclk0 rxclk1 rxclk2 rxclk3 scan_clk}

# LIBRARIES
# The same files as the layout flow reads for the corner.
set library_dir $platform_dir/lib/NLDM
switch $corner {
  slow { set tag SS }
  typical { set tag TT }
  fast { set tag FF }
  default { fail_to_run "corner $corner is not slow, typical or fast" }
}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach cells [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$cells
  }
}
# The SRAM views are typical only and serve every corner, with the SDC's 10% derate.
lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeram_256x128.lib
foreach library $libraries {
  if {![file readable $library]} {
    fail_to_run "Liberty $library cannot be read"
  }
  read_liberty $library
}

# DESIGN
read_verilog $netlist
if {![link_design rha]} {
  fail_to_run "$netlist does not link"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The timer passes no clock edge through a clock gate whose SE is held at 1,
# so in shift mode scan_en is left free. It reaches no clock mux select.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# PORT CONDITIONS
# Each group's ports get a zero delay against the model's clock, every input
# switches at the chosen slew and the outputs carry no load outside the block.
# They are set ahead of the SPEF, because a load set after it is timed wrongly
# until the SPEF is read again.
foreach group $groups {
  lassign $group name kind pattern clock
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    fail_to_run "group $name: no port matches $pattern"
  }
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail_to_run "group $name: [file tail $sdc_file] defines no clock $clock"
  }
  if {$kind eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}
set_input_transition $slew [all_inputs]
set_load 0 [all_outputs]
read_spef $spef

# FIGURES
# Times are in ps, relative to the clock edge at the block's clock pin.
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc sram_on_path {path_end} {
  set pins [[$path_end path] pins]
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} {
    lappend pins {*}[$clock_path pins]
  }
  foreach pin $pins {
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      return 1
    }
  }
  return 0
}

set figures [open $::env(FIGURES) w]
puts $figures "flat $mode $corner slew $slew load 0"
foreach group $groups {
  lassign $group name kind pattern clock
  puts $figures "group $name $kind $clock [llength [get_ports $pattern]]"
}

# Setup is the data delay from the port to the register's input, less the
# clock latency to that register, plus its setup time. Hold is the latency plus
# the hold time, less the data delay. Both carry the SDC's derates and leave
# the clock uncertainty to the chip.
set checks {setup max hold min}
foreach group $groups {
  lassign $group name kind pattern clock
  if {$kind ne "input"} {
    continue
  }
  foreach port [get_ports $pattern] {
    set port_name [get_full_name $port]
    foreach {check path_delay} $checks {
      set worst ""
      foreach path_end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $path_delay \
                          -group_path_count 100 -endpoint_path_count 1] {
        # A port that reaches a clock gate's enable gets a gating check, which the
        # model counts among the port's setup and hold arcs.
        if {![$path_end is_check] && ![$path_end is_gated_clock]} {
          continue
        }
        if {![string match "*$check" [$path_end check_role]]} {
          continue
        }
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {$check eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency + $margin - $arrival}]
        }
        if {$worst eq "" || $value > [lindex $worst 0]} {
          set worst [list $value $edge [sram_on_path $path_end] [get_full_name [$path_end pin]]]
        }
      }
      if {$worst eq ""} {
        puts $figures "none $check $name $port_name $clock"
      } else {
        lassign $worst value edge sram endpoint
        puts $figures "$check $name $port_name $clock [ps $value] ${check}_$edge $sram $endpoint"
      }
    }
  }
}

# The model's delay arcs are cell delays, which the chip derates like those of
# any other cell, so clock-to-output is taken with the derates removed.
unset_timing_derate
foreach group $groups {
  lassign $group name kind pattern clock
  if {$kind ne "output"} {
    continue
  }
  foreach port [get_ports $pattern] {
    set port_name [get_full_name $port]
    foreach {check path_delay} {late max early min} {
      set path_end [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $path_delay] 0]
      if {$path_end eq "" || ![$path_end is_output_delay]} {
        puts $figures "none $check $name $port_name $clock"
        continue
      }
      set start_pin [get_full_name [[[$path_end path] start_path] pin]]
      puts $figures "$check $name $port_name $clock [ps [$path_end data_arrival_time]] rising_edge\
        [sram_on_path $path_end] $start_pin"
    }
  }
}

# Clock pins load the chip with the port net's pins and wire.
foreach port_name $clock_ports {
  with_output_to_variable text [list report_net -digits 4 $port_name]
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    fail_to_run "no capacitance reported for $port_name"
  }
  if {$high eq ""} {
    set high $low
  }
  puts $figures "capacitance clock $port_name - $high"
}
close $figures
puts "flat figures of $mode at $corner written to $::env(FIGURES)"
