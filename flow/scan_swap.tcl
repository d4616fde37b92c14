set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Every flop is replaced by its scan twin under the same name, before the
# power grid exists, because scan_replace crashes on IHP once the grid is
# built. SCE joins scan_en now, so that the enable tree is sized and timed from
# the first placement. SCD loops back to the flop's own output until the
# chains are stitched, which loads each output about as a chain link will.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$flop findITerm SCD] connect [dict get $connections Q]
  } else {
    [$flop findITerm SCD] connect [dict get $connections Q_N]
  }
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops"
