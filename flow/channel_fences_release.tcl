set block [ord::get_db_block]

# CHANNEL FENCES
foreach region [$block getRegions] {
  if {![string match macro_channel_* [$region getName]]} {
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

# PASS-THROUGH STAGES
# Stage 1 is moved into the band over the west anchor column, 100 um short of
# the centre column, and stage 2 likewise in the east, near a third and two
# thirds of the way across. Each keeps the height that the placer gave it
# within the band, and legalization and the repair that follows place them and buffer their
# legs. At the core's edges, where the placer put them in run 10, their clock
# came 0.63 ns after the group's mean through two channel mouths, which cost
# port-register skew, stagger and shift hold at pt_in. Fences for them did
# not serve: inside the centre column (run 12) they displaced the multiply-
# accumulate logic (placement WNS -3.95 ns against -1.65), and in the band
# beside it (run 13) the global placer never brought their overflow below
# 0.73 and the wire length came out ten times run 10's.
set west_column [[$block findInst u_anchor.u_bank0_copy0.u_macro] getBBox]
set east_column [[$block findInst u_anchor.u_bank1_copy0.u_macro] getBBox]
set symbol_pair [[$block findInst u_sym_buf.u_pair0_high.u_macro] getBBox]
set band_bottom [expr {[$west_column yMax] + round(10 * $dbu)}]
set band_top [expr {[$symbol_pair yMin] - round(10 * $dbu)}]
set stage_offset [expr {round(100 * $dbu)}]
foreach {stage pattern x} [list 1 {^u_pass\.stage1\\?\[} [expr {[$west_column xMax] - $stage_offset}] \
                             2 {^u_pass\.data_out\\?\[} [expr {[$east_column xMin] + $stage_offset}]] {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lassign [$inst getLocation] old_x y
      $inst setLocation $x [expr {min(max($y, $band_bottom), $band_top)}]
      incr count
    }
  }
  if {$count < 136} {
    utl::error FLW 907 "Pass-through stage $stage has only $count cells"
  }
  puts [format "Pass-through stage %d: %d cells moved to x %.1f um" $stage $count [expr {double($x) / $dbu}]]
}

# MIDDLE LEG
# The 1,160 um between the stages loaded each stage 1 flop with 358 fF in
# run 13c's sign-off (limit 300 fF), where placement parasitics read about
# 200 fF and the repair left it alone. A general wire-length limit in the
# tree's repair (run 14) split it, but buffered 200 more nets in the band
# and left global routing with overflow there, so only these nets get a
# buffer, half way.
set middle_x [expr {([$west_column xMax] + [$east_column xMin]) / 2.0 / $dbu}]
set middle_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pass\.stage1\\?\[} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $middle_x [expr {double($y) / $dbu}]] \
    -buffer_name pass_middle
  incr middle_buffers
}
puts "Pass-through middle leg: $middle_buffers buffers at x [format %.1f $middle_x] um"
