source $::env(FLOW_SCRIPTS)/scan_groups.tcl

# The stagger is judged in shift, where each group's tree starts at its own
# scan clock port, and functional skew between the groups costs setup. In
# shift the trees are measured by selecting the scan clocks for a moment,
# with a clock of zero phase on each scan port, and the session's functional
# constraints are put back afterwards.
proc tree_arrivals {mode} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    foreach group {0 1 2 3} {
      create_clock -name balance_scan$group -period 20.0 -waveform {0 10} [get_ports "scan_clk\[$group\]"]
    }
    set_propagated_clock [get_clocks balance_scan*]
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set found {}
  foreach pin [get_pins -hierarchical {*/CLK */A_CLK */A_BIST_CLK}] {
    set iterm [sta::sta_to_db_pin $pin]
    set root [clock_root $iterm]
    if {$root eq ""} {
      utl::error FLW 921 "[get_full_name $pin] is on no clock tree"
    }
    if {$mode eq "shift"} {
      set clock balance_scan[shift_group $root]
    } else {
      set clock [expr {$root eq "apb" ? "apb_clk" : "core_clk"}]
    }
    set master [[$iterm getInst] getMaster]
    set kind [expr {[string match sg13g2_slgcp* [$master getName]] ? "gate" : "sink"}]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock slow] || ![dict exists $times $clock fast]} {
      utl::error FLW 920 "No $mode arrival at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] [dict create pin $pin iterm $iterm root $root kind $kind \
      slow [expr {1e9 * [dict get $times $clock slow]}] fast [expr {1e9 * [dict get $times $clock fast]}]]
  }

  if {$mode eq "shift"} {
    delete_clock [get_clocks balance_scan*]
    set_case_analysis 0 [get_ports test_mode]
  }
  return $found
}

# Mean arrival under each root in ns, of the flops and SRAMs alone (sinks)
# or with the clock gates' CLK pins (all).
proc root_means {arrivals corner {kinds sinks}} {
  set sums {}
  set counts {}
  dict for {name pin} $arrivals {
    if {$kinds eq "sinks" && [dict get $pin kind] eq "gate"} {
      continue
    }
    set root [dict get $pin root]
    dict incr counts $root
    if {![dict exists $sums $root]} {
      dict set sums $root 0.0
    }
    dict set sums $root [expr {[dict get $sums $root] + [dict get $pin $corner]}]
  }
  return [dict map {root sum} $sums { expr {$sum / [dict get $counts $root]} }]
}

proc spread {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

# Clock gate copies, or leaves of one root, form a family whose nets a
# register's clock pin may move between.
proc clock_family {inst} {
  set name [$inst getName]
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    regsub {_leaf[0-9]+$} $name {} base
    return [list gate $base]
  }
  if {[string match clkbuf_leaf_* $name] || [string match clock_leaf_delay_* $name]} {
    return [list leaf [clock_root [$inst findITerm A]]]
  }
  return {}
}

proc nearest_clock_net {family x y current} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [lindex $family 0]
    set name [$inst getName]
    if {$kind eq "gate"} {
      if {$name ne [lindex $family 1] && ![string match "[lindex $family 1]_leaf*" $name]} {
        continue
      }
      set output [$inst findITerm GCLK]
    } else {
      if {![string match clkbuf_leaf_* $name] || [clock_root [$inst findITerm A]] ne [lindex $family 1]} {
        continue
      }
      set output [$inst findITerm X]
    }
    set net [$output getNet]
    if {$net eq "NULL" || ($net ne $current && [load_count $net] >= 8)} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc tree_offsets {arrivals corner} {
  set means [root_means $arrivals $corner all]
  return [dict map {name pin} $arrivals { expr {[dict get $pin $corner] - [dict get $means [dict get $pin root]]} }]
}

# Root delay buffers go below the mux, one row apart.
proc delay_root {mux count buffer_cell} {
  set cell [[ord::get_db_block] findInst u_clock_mux_$mux.u_cell]
  set box [$cell getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    dict incr ::root_chains $mux
    set row [dict get $::root_chains $mux]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 3.78 * $row}]]
    insert_buffer -buffer_cell $buffer_cell -net [[[$cell findITerm X] getNet] getName] -location $location \
      -buffer_name clock_root_delay_[incr ::balance_buffers]
  }
}

proc legalize {} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  estimate_parasitics -placement
}

# Group means in each mode and corner.
proc case_means {} {
  set means {}
  foreach mode {shift func} {
    set arrivals [tree_arrivals $mode]
    foreach corner {slow fast} {
      dict set means "$mode $corner" [root_means $arrivals $corner]
    }
  }
  return $means
}

# Root delay count that brings a tree nearest the reference in every case.
proc root_count {means steps mux reference cases} {
  set best 0
  set best_error 1e9
  for {set count 0} {$count <= 40} {incr count} {
    set error 0.0
    foreach case $cases {
      set gap [expr {[dict get $reference $case] - [dict get $means $case $mux] \
        - $count * [dict get $steps $case $mux]}]
      set error [expr {max($error, abs($gap))}]
    }
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Widest spread of the four group means over the cases, with the counts added.
proc group_spread {means steps counts cases} {
  set worst 0.0
  foreach case $cases {
    set values [lmap mux {g0 g1 g2 g3} {
      expr {[dict get $means $case $mux] + [dict get $counts $mux] * [dict get $steps $case $mux]}
    }]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}
