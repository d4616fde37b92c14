# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. The
# flow's port buffering passes over ports that meet only gates under case
# analysis in the flow's constraints: scan_in and scan_out at their test-mode
# gates, and core_clk at the clock muxes.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "test_mode"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    expr {[$master getName] eq "sg13g2_antennanp" ? [continue] : [$master getName]}
  }]
  if {![llength $cells] || ([llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]])} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] -buffer_name port_buffer
  incr port_buffers
}
puts "Port buffers inserted: $port_buffers"
