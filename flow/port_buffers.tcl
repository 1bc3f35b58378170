# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, and
# whether repair leaves one there depends on placement. Each signal port
# that meets logic therefore gets a BUFx2 of its own, kept from repair. The
# clocks have their trees, the lane inputs their hold delay cells, which the
# functional ECO round trims, and scan_en its buffer tree.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [regexp {^(clk_core|rxclk[0-3]|scan_clk|lane[0-3]_data.*)$} $port]} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $others] && [llength [lsearch -all -inline -not -regexp $others {^(BUF|HB)}]] == 0} {
    continue
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_${name}_inner"]
  # The port keeps its net, whose name a netlist ties to the port, and the
  # cells move to the inner net.
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $cell setDoNotTouch $kept
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
puts "port buffers: $buffered signal ports buffered"
