source $::env(FLOW_SCRIPTS)/clock_trees.tcl

# DROPPED SINKS
# A clock pin that the tree builder left off its tree is joined to the nearest
# leaf buffer of its own tree that drives fewer than eight pins. The leaf
# delays below then place it in time like any other pin.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set root [clock_root [$inst findITerm A]]
    set net [[$inst findITerm X] getNet]
    if {$root ne "" && $net ne "NULL"} {
      dict lappend leaves $root [list $inst $net]
    }
  }
}
dict for {inst_name pins} $::clock_roots {
  dict for {pin root} $pins {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[clock_root $iterm] ne ""} {
      continue
    }

    # A flop behind a clock gate whose own CLK pin was dropped stays on the
    # gate, which is rejoined in its turn. Moved to the tree, the flop lost
    # its enable (three weight-table registers in run 08, found by equiv).
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_iterm $net]}]
    if {$driver ne "" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      puts "Clock pin $inst_name/$pin left on [[$iterm getNet] getName]"
      $iterm disconnect
    }
    set location [[$iterm getInst] getLocation]
    set nearest ""
    set distance 1e12
    foreach leaf [dict get $leaves $root] {
      lassign $leaf buffer net
      if {[load_count $net] >= 8} {
        continue
      }
      lassign [$buffer getLocation] x y
      set span [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
      if {$span < $distance} {
        set nearest $net
        set distance $span
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 922 "No leaf of tree $root can take $inst_name/$pin"
    }
    $iterm connect $nearest
    puts "Clock pin $inst_name/$pin rejoined tree $root"
  }
}

# SINKS ON TRUNKS
# The tree builder can hang a few clock pins straight on a trunk net, one that
# also drives tree buffers of the next level. Two address flops of the anchor
# macros sat 570 um down such a net with 229 ps of clock slew at the typical
# corner (run 22b, sign-off allows 150 ps), so every such pin moves to the
# nearest leaf net of its own tree that has room.
proc tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match channel_mouth_* $name]
    || [string match clock_spine_* $name]}]
}

proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set trunk_moves 0
dict for {root buffers} $leaves {
  set trunks {}
  set open_leaves {}
  foreach leaf $buffers {
    lassign $leaf buffer net
    if {[drives_buffer $net]} {
      lappend trunks $net
    } elseif {[load_count $net] < 8} {
      lappend open_leaves $leaf
    }
  }
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [tree_buffer $sink] || [string match clkload* [$sink getName]]} {
        continue
      }
      set location [$sink getLocation]
      set nearest ""
      set distance 1e12
      foreach leaf $open_leaves {
        lassign $leaf buffer leaf_net
        if {[load_count $leaf_net] >= 8} {
          continue
        }
        lassign [$buffer getLocation] x y
        set span [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        if {$span < $distance} {
          set nearest $leaf_net
          set distance $span
        }
      }
      if {$nearest eq ""} {
        utl::error FLW 923 "No leaf of tree $root can take [$sink getName] from trunk [$net getName]"
      }
      $iterm disconnect
      $iterm connect $nearest
      incr trunk_moves
      puts [format "Clock pin %s/%s moved from trunk %s to %s, %.0f um away" [$sink getName] \
        [[$iterm getMTerm] getName] [$net getName] [$nearest getName] [expr {$distance / 1000.0}]]
    }
  }
}
puts "Clock pins moved from trunks to leaves: $trunk_moves"
estimate_parasitics -placement

set ::balance_buffers 0

# LEAF DELAYS
# A clock gate reaches its own flops one gate delay (up to 0.39 ns at the
# slow corner) after its CLK pin, so the pair needs the middle of the 0.8 ns
# window. A gate whose flops come late is moved one level up its tree, onto
# the input net of the buffer that drove it. Pins that come early get a
# buffer of their own on their net, provided nothing behind them, such as a
# gate's flops, is pushed past the late limit. Offsets are taken from each
# tree's own mean over every clock pin, gates included, because the root
# delays below move a tree as a whole. Against the mean of the flops alone
# the rounds did not settle, since each round lifted that mean past the gates
# that could not be delayed. sg13g2_buf_2 gave up to 0.22 ns of clock slew at
# the typical corner, over sign-off's 0.15 ns, so the step buffer is a buf_4.
set leaf_cell sg13g2_buf_4
set early_limit -0.25
set late_limit 0.3
set leaf_step 0.15
set moved {}
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [tree_arrivals shift]
  set offsets [tree_offsets $arrivals slow]

  set behind {}
  set gate_pins {}
  dict for {name pin} $arrivals {
    if {[dict get $pin kind] eq "gate"} {
      dict set gate_pins [[[dict get $pin iterm] getInst] getName] [dict get $pin pin]
    }
    set driver [driver_iterm [[dict get $pin iterm] getNet]]
    if {$driver ne "" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
      dict lappend behind [[$driver getInst] getName] [dict get $offsets $name]
    }
  }

  set promoted 0
  dict for {gate_name times} $behind {
    set clock_pin [dict get $gate_pins $gate_name]
    if {[tcl::mathfunc::max {*}$times] <= $late_limit || [dict exists $moved $gate_name]
        || [dict get $offsets [get_full_name $clock_pin]] < $early_limit + $leaf_step} {
      continue
    }
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set driver [[driver_iterm [$clock_iterm getNet]] getInst]
    set input [$driver findITerm A]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$input getNet] eq "NULL"
        || [load_count [$input getNet]] >= 8} {
      continue
    }
    set parent [$input getNet]
    $clock_iterm disconnect
    $clock_iterm connect $parent
    dict set moved $gate_name 1
    incr promoted
  }
  if {$promoted} {
    estimate_parasitics -placement
  }

  set early_by_net {}
  dict for {name offset} $offsets {
    if {$offset >= $early_limit} {
      continue
    }
    set iterm [dict get $arrivals $name iterm]
    set latest $offset
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $behind $inst_name]} {
      set latest [tcl::mathfunc::max $offset {*}[dict get $behind $inst_name]]
    }
    if {$latest + $leaf_step <= $late_limit} {
      dict lappend early_by_net [[$iterm getNet] getName] $name
    }
  }

  dict for {net_name names} $early_by_net {
    set loads [lmap name $names { dict get $arrivals $name pin }]
    set iterms [lmap name $names { dict get $arrivals $name iterm }]
    insert_buffer -buffer_cell $leaf_cell -net $net_name -load_pins $loads \
      -location [location_of $iterms] -buffer_name clock_leaf_delay_[incr ::balance_buffers]
  }
  set values [dict values $offsets]
  puts [format "Leaf round %d: offsets %.3f to %.3f ns, %d gates moved up, %d delay buffers" $round \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $promoted [dict size $early_by_net]]
  if {!$promoted && ![dict size $early_by_net]} {
    break
  }
  estimate_parasitics -placement
}

# ROOT DELAYS
# Every mux first gets a strong buffer beside it that drives the tree, so
# that the five muxes carry the same load. Delays then go in between the mux
# and that buffer, small buffers next to each other, so each adds the same
# step.

set ::root_chains {}
set muxes {g0 g1 g2 g3 apb}
set cases {{shift slow} {shift fast} {func slow} {func fast}}

foreach mux $muxes {
  delay_root $mux 1 sg13g2_buf_8
}
estimate_parasitics -placement
set means [case_means]

# One trial buffer on every root gives each tree's step in every case.
foreach mux $muxes {
  delay_root $mux 1 sg13g2_buf_2
}
estimate_parasitics -placement
set trial [case_means]
set steps {}
foreach case $cases {
  foreach mux $muxes {
    dict set steps $case $mux [expr {[dict get $trial $case $mux] - [dict get $means $case $mux]}]
  }
}
set means $trial

# Every tree now holds one step. The latest group tree in shift at the slow
# corner keeps it, and each other takes the count that brings it nearest in
# shift and in func at both corners. The APB tree is then brought to group 3
# in shift alone, since apb_clk is asynchronous to core_clk.

set group_means [dict filter [dict get $means {shift slow}] key g*]
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $group_means] 0]
set reference [dict map {case values} $means { dict get $values $latest }]
set counts {}
foreach mux {g0 g1 g2 g3} {
  dict set counts $mux [root_count $means $steps $mux $reference $cases]
}

# Each count is then tried one step either way, the latest tree's too, for
# the smallest spread of the four group means over every case.
set best_counts $counts
set best_spread [group_spread $means $steps $counts $cases]
foreach d0 {-1 0 1} {
  foreach d1 {-1 0 1} {
    foreach d2 {-1 0 1} {
      foreach d3 {-1 0 1} {
        set trial {}
        foreach mux {g0 g1 g2 g3} change [list $d0 $d1 $d2 $d3] {
          dict set trial $mux [expr {[dict get $counts $mux] + $change}]
        }
        if {min([dict get $trial g0], [dict get $trial g1], [dict get $trial g2], [dict get $trial g3]) < 0} {
          continue
        }
        set trial_spread [group_spread $means $steps $trial $cases]
        if {$trial_spread < $best_spread - 0.001} {
          set best_counts $trial
          set best_spread $trial_spread
        }
      }
    }
  }
}
set counts $best_counts
set count [dict get $counts g3]
set shift_cases {{shift slow} {shift fast}}
set reference {}
foreach case $shift_cases {
  dict set reference $case [expr {[dict get $means $case g3] + $count * [dict get $steps $case g3]}]
}
dict set counts apb [root_count $means $steps apb $reference $shift_cases]
dict for {mux count} $counts {
  if {$count} {
    delay_root $mux $count sg13g2_buf_2
  }
}
legalize

# LEGAL TRIM
# Legalizing the chains lengthens the wires between their buffers, which
# moved group 3 and the APB tree by up to 0.15 ns, so the trees are measured
# again once legal and each takes one more buffer where that brings the
# groups closer.
set means [case_means]
set best_counts {g0 0 g1 0 g2 0 g3 0}
set best_spread [group_spread $means $steps $best_counts $cases]
foreach d0 {0 1} {
  foreach d1 {0 1} {
    foreach d2 {0 1} {
      foreach d3 {0 1} {
        set trial [dict create g0 $d0 g1 $d1 g2 $d2 g3 $d3]
        set trial_spread [group_spread $means $steps $trial $cases]
        if {$trial_spread < $best_spread - 0.005} {
          set best_counts $trial
          set best_spread $trial_spread
        }
      }
    }
  }
}
set reference {}
foreach case $shift_cases {
  dict set reference $case [expr {[dict get $means $case g3] + [dict get $best_counts g3] * [dict get $steps $case g3]}]
}
dict set best_counts apb [root_count $means $steps apb $reference $shift_cases]
dict for {mux count} $best_counts {
  if {$count} {
    delay_root $mux $count sg13g2_buf_2
  }
}
puts "Root delays: [join [lmap {mux count} $counts { format "%s %d" $mux [expr {$count + [dict get $best_counts $mux] + 2}] }] ", "]"
legalize

foreach {case values} [case_means] {
  set groups [dict filter $values key g*]
  puts [format "Tree means, %s: %s, groups within %.3f ns" $case \
    [join [lmap {mux mean} $values { format "%s %.3f" $mux $mean }] ", "] [spread $groups]]
}
puts "Clock balance: $::balance_buffers buffers"
