# Connects the planned spares of the metal-only fix on the loaded block. Needs
# the plan (metal_head_status, metal_bits, metal_pins) and sets metal_touched
# to every net whose pins change, and metal_connections to one row per new or
# moved pin: net, driver pin and its place, load pin and its place.
set block [ord::get_db_block]

proc metal_fail {message} {
  utl::error FLW 990 "metal fix: $message"
}

proc metal_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    metal_fail "no instance $name"
  }
  return $inst
}

proc metal_pin_net {inst_name pin} {
  set iterm [[metal_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    metal_fail "$inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  metal_fail "net [$net getName] has no driver"
}

proc metal_touch {net} {
  dict set ::metal_touched [$net getName] 1
}

# SIGNALS PER BIT
set metal_touched [dict create]
set head [metal_pin_net $metal_head_status Y]
set signals [dict create]
foreach bit $metal_bits {
  lassign $bit field count source
  set slice [expr {$field / 32}]
  set fifo "u_core.u_collect.gen_fifo\[0\].gen_slice\[$slice\].slice_data\[$field\]\$_DFF_P_"
  set buffer [[metal_driver [metal_pin_net $fifo D]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    metal_fail "bit $field: $fifo/D is driven by [[$buffer getMaster] getName], not a buffer"
  }
  set nor [[$buffer findITerm A] getNet]
  set nor_gate [[metal_driver $nor] getInst]
  if {$source < 32} {
    set source_flop "u_core.u_collect.collect_counts_low\[$source\]\$_DFF_P_"
  } else {
    set source_flop "u_core.u_collect.collect_counts_high\[[expr {$source - 32}]\]\$_DFF_P_"
  }
  set source_n [metal_pin_net $source_flop QN]
  set inputs [lmap iterm [$nor_gate getITerms] {
    if {[$iterm isInputSignal]} { [$iterm getNet] getName } else { continue }
  }]
  if {![string match NOR2* [[$nor_gate getMaster] getName]] || [$source_n getName] ni $inputs} {
    metal_fail "bit $field: [$buffer getName] is not fed by a NOR2 of [$source_n getName]"
  }
  set count_n [metal_pin_net "u_core.u_collect.queue_count\[$count\]\$_DFFE_PP_" QN]
  dict set signals $field [dict create head $head nor $nor source_n $source_n count_n $count_n buffer $buffer]
}

proc metal_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc metal_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      return
    }
    metal_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  metal_touch $net
}

# CONNECTIONS
set head_n [metal_new_net metal_head_status_n]
set head_n_inner [metal_new_net metal_head_status_n_inner]
set moved {}
foreach row $metal_pins {
  lassign $row gate pin signal field
  set iterm [[metal_inst $gate] findITerm $pin]
  if {$iterm eq "NULL"} {
    metal_fail "$gate has no pin $pin"
  }
  switch $signal {
    head { set net $head }
    head_n { set net $head_n }
    head_n_inner { set net $head_n_inner }
    out { set net [metal_new_net metal_field_$field] }
    inner { set net [metal_new_net metal_field_${field}_inner] }
    default { set net [dict get $signals $field $signal] }
  }
  metal_connect $iterm $net
  lappend moved $iterm
}

# Each buffer's input moves from the NOR2 to the new mux.
foreach field [dict keys $signals] {
  set iterm [[dict get $signals $field buffer] findITerm A]
  metal_connect $iterm [metal_new_net metal_field_$field]
  lappend moved $iterm
}

# PLANNED LENGTHS
set metal_connections {}
foreach iterm $moved {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set driver [metal_driver $net]
  lappend metal_connections [list [$net getName] \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" {*}[metal_place $driver] \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[metal_place $iterm]]
}
