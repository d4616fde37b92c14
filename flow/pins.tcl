set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Spread pins evenly from start to end along one edge, each on a track.
proc place_edge {names side start end} {
  set vertical [expr {$side in {north south}}]
  set layer [expr {$vertical ? "Metal4" : "Metal3"}]
  set track [expr {$vertical ? 0.48 : 0.42}]
  set size [expr {$vertical ? {0.20 1.00} : {1.00 0.20}}]
  set pitch [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $pitch / 2.0}]
  foreach name $names {
    set along [expr {round($position / $track) * $track}]
    switch $side {
      north { set location [list $along $::pin_die_top] }
      south { set location [list $along 0.0] }
      west { set location [list 0.0 $along] }
      east { set location [list $::pin_die_right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
set ::pin_die_top $die_top
set ::pin_die_right $die_right

# Bits of a bus port, in index order, as the netlist has them.
proc bus {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
      lappend bits [list $bit [$term getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 905 "No port bits match $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# MACRO OUTLINES
# The spans for the pins are read from the placed macros: the north span lies
# between the two symbol sandwiches, the south span under the centre column,
# and the side pins in the band between anchor store and symbol buffer.
set centre [expr {$die_right / 2.0}]
set north_start 0.0
set north_end $die_right
set south_start 0.0
set south_end $die_right
set band_bottom 0.0
set band_top $die_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[string match *u_sym_buf* [$inst getName]]} {
    set band_top [expr {min($band_top, $bottom)}]
    if {$right < $centre} {
      set north_start [expr {max($north_start, $right)}]
    } else {
      set north_end [expr {min($north_end, $left)}]
    }
  } else {
    set band_bottom [expr {max($band_bottom, $top)}]
    if {$right < $centre} {
      set south_start [expr {max($south_start, $right)}]
    } else {
      set south_end [expr {min($south_end, $left)}]
    }
  }
}

# NORTH
# APB to the west of the clock group and the symbol input to the east of it.
# The clock, reset and test ports sit together in the middle, above their
# muxes.
set apb_pins [concat apb_sel apb_enable apb_write [bus apb_addr] [bus apb_wdata] \
  [bus apb_rdata] apb_ready apb_slverr]
set clock_pins [list "scan_clk\[0\]" "scan_clk\[1\]" core_clk "scan_clk\[2\]" "scan_clk\[3\]" apb_clk]
set test_pins [concat core_rst_n apb_rst_n test_mode scan_en [bus scan_in] [bus scan_out]]
set symbol_pins [concat sym_valid sym_first sym_ready [bus sym_data]]

set north_count [expr {[llength $apb_pins] + [llength $clock_pins] + [llength $test_pins] + [llength $symbol_pins]}]
set north_pitch [expr {($north_end - $north_start) / $north_count}]
set clock_start [expr {$north_start + $north_pitch * [llength $apb_pins]}]
set test_start [expr {$clock_start + $north_pitch * [llength $clock_pins]}]
set symbol_start [expr {$test_start + $north_pitch * [llength $test_pins]}]
place_edge $apb_pins north $north_start $clock_start
place_edge $clock_pins north $clock_start $test_start
place_edge $test_pins north $test_start $symbol_start
place_edge $symbol_pins north $symbol_start $north_end

# SOUTH
place_edge [concat [bus out_data] [bus out_tone] out_valid] south $south_start $south_end

# WEST AND EAST
# Bit i of the pass-through bus enters and leaves at the same height, clear of
# the macro edges.
set clearance 10.0
place_edge [bus pt_in] west [expr {$band_bottom + $clearance}] [expr {$band_top - $clearance}]
place_edge [bus pt_out] east [expr {$band_bottom + $clearance}] [expr {$band_top - $clearance}]
