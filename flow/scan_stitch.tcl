set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# SHIFT GROUPS
source $::env(FLOW_SCRIPTS)/scan_groups.tcl

set groups {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set mux [clock_root $clock_pin]
  if {$mux eq ""} {
    utl::error FLW 920 "Scan flop [$inst getName] hangs from no clock mux"
  }
  set group [shift_group $mux]
  dict lappend groups $group $inst
}

# ORDERING UNITS
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it feeds nothing else and no chain ends on it.
proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set units {}
dict for {group members} $groups {
  set seconds {}
  foreach inst $members {
    if {[regexp {_sync\.stage2} [$inst getName]]} {
      dict set seconds [$inst getName] $inst
    }
  }
  set group_units {}
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    set second [string map {_sync.stage1 _sync.stage2} $name]
    if {$second ne $name && [dict exists $seconds $second]} {
      lappend group_units [list {*}[place_of $inst] $inst [dict get $seconds $second]]
    } else {
      lappend group_units [list {*}[place_of $inst] $inst]
    }
  }
  dict set units $group $group_units
}

# CHAIN LENGTHS
# Each group is split into sixteen slices. A slice gets an extra flop where the
# chain is shortest so far, so that the chains end up within one flop of each
# other.
set totals [lrepeat $chain_count 0]
set slice_sizes {}
foreach group {3 2 1 0} {
  set size 0
  foreach unit [dict get $units $group] {
    incr size [expr {[llength $unit] - 2}]
  }
  set sizes [lrepeat $chain_count [expr {$size / $chain_count}]]
  set order [lsort -integer -indices $totals]
  for {set extra 0} {$extra < $size % $chain_count} {incr extra} {
    set chain [lindex $order $extra]
    lset sizes $chain [expr {[lindex $sizes $chain] + 1}]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lset totals $chain [expr {[lindex $totals $chain] + [lindex $sizes $chain]}]
  }
  dict set slice_sizes $group $sizes
}

# SLICES BY LOCATION
# Slices are strips from west to east, taken in the order of the scan_in
# gates. Inside a slice the flops are snaked through bands of 20 um, and the
# direction alternates from group to group so that each chain crosses its
# strip only once per group and ends in group 0 near the north edge.
set band [expr {20 * $dbu}]
set chains [lrepeat $chain_count {}]
foreach group {3 2 1 0} direction {down up down up} {
  set sorted [lsort -integer -index 0 [dict get $units $group]]
  set sizes [dict get $slice_sizes $group]
  set chain 0
  set target [lindex $sizes 0]
  set slice {}
  set taken 0
  foreach unit $sorted {
    while {$taken >= $target && $chain < $chain_count - 1} {
      lset chains $chain [concat [lindex $chains $chain] [list $slice]]
      set slice {}
      incr chain
      incr target [lindex $sizes $chain]
    }
    lappend slice $unit
    incr taken [expr {[llength $unit] - 2}]
  }
  lset chains $chain [concat [lindex $chains $chain] [list $slice]]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [lindex $chains $chain end]
    set keyed {}
    foreach unit $slice {
      lassign $unit x y
      set row [expr {$y / $band}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lset chains $chain end [lmap entry $keyed { lindex $entry 2 }]
  }
}

# CHAIN PORTS
# The floorplan's dead-logic sweep removes the scan_in gates, whose outputs
# have no load until now. They are made again here under their RTL names, at
# their pins, and the tree's legalization places them.
set test_mode [[$block findBTerm test_mode] getNet]
set and_gate [[ord::get_db] findMaster sg13g2_and2_1]
set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  set name u_scan_in_gate$index
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set gate [odb::dbInst_create $block $and_gate $name]
    [$gate findITerm A] connect [$port getNet]
    [$gate findITerm B] connect $test_mode
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$and_gate getHeight]}]
    $gate setPlacementStatus PLACED
  }
  lappend heads [list [lindex [place_of $gate] 0] $index]
}
set heads [lsort -integer -index 0 $heads]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The scan_out gates are tied low until now. A tie cell that loses its last
# load is removed with its net.
proc release_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength $ties] == 1 && [string match sg13g2_tie* [[[lindex $ties 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $net
  }
}

# STITCHING
set block_name [$block getName]
set results_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set listing [open $results_file.part w]
puts $listing "# Generated by flow/scan_stitch.tcl on the placed database of $block_name"
puts $listing "# chain position group flop"
for {set slot 0} {$slot < $chain_count} {incr slot} {
  set index [lindex $heads $slot 1]
  set previous [output_net [$block findInst u_scan_in_gate$index] X]
  set position 0
  set last ""
  foreach group {3 2 1 0} slice [lindex $chains $slot] {
    foreach unit $slice {
      foreach flop [lrange $unit 2 end] {
        connect_pin $flop SCD $previous
        set previous [output_net $flop Q]
        puts $listing "$index $position $group [$flop getName]"
        incr position
        set last $flop
      }
    }
  }
  set tail_gate [$block findInst u_scan_out_gate$index]
  set tie_net [[$tail_gate findITerm A] getNet]
  connect_pin $tail_gate A $previous
  release_tie $tie_net
  if {[regexp {_sync\.stage1} [$last getName]]} {
    utl::error FLW 921 "Chain $index ends on synchronizer stage [$last getName]"
  }
  puts "Scan chain $index: $position flops, last [$last getName]"
}
close $listing
file rename -force $results_file.part $results_file

foreach group {0 1 2 3} {
  puts "Scan group $group: [llength [dict get $groups $group]] flops"
}
