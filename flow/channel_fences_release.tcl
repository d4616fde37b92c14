set block [ord::get_db_block]

# CHANNEL AND STAGE FENCES
foreach region [$block getRegions] {
  if {![string match macro_channel_* [$region getName]] && ![string match pass_stage_* [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN PORTS
# Each buffer goes beside its port, like the flow's own port buffers.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![string match scan_clk* [$bterm getName]] && [$bterm getName] ne "scan_en"} {
    continue
  }
  set net [get_nets [[$bterm getNet] getName]]
  unset_dont_touch $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name $net] -location [list $x $y] \
    -buffer_name scan_port_[string map {[ _ ] {}} [$bterm getName]]
}
