source $::env(FLOW_SCRIPTS)/clock_trees.tcl

# ROOT TRIM
# The root delays were chosen on placement parasitics. On run 24's extraction
# group 0 came 0.17 ns after group 1 in shift at the slow corner, where the
# tree stage had seen 0.07 ns, and sign-off's stagger missed on that pair. So
# the group means are measured again on the routed wires, and each root takes
# up to three more steps where that brings the four groups closer in both
# modes at both corners. The APB tree follows group 3 in shift.
set block [ord::get_db_block]
set muxes {g0 g1 g2 g3 apb}
set cases {{shift slow} {shift fast} {func slow} {func fast}}

proc root_delay_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_root_delay_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Rows already taken below each mux
set ::root_chains {}
set ::balance_buffers 1000
foreach mux $muxes {
  set net [[[$block findInst u_clock_mux_$mux.u_cell] findITerm X] getNet]
  set length 0
  while {$length < 64} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_root_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm X] getNet]
  }
  dict set ::root_chains $mux $length
}
puts "Root delay chains: [join [lmap {mux length} $::root_chains { format "%s %d" $mux $length }] ", "]"

set means [case_means]
foreach {case values} $means {
  puts [format "Routed tree means, %s: %s, groups within %.3f ns" $case \
    [join [lmap {mux mean} $values { format "%s %.3f" $mux $mean }] ", "] [spread [dict filter $values key g*]]]
}

# One trial step on every root
set trial_buffers {}
foreach mux $muxes {
  set existing [root_delay_names]
  delay_root $mux 1 sg13g2_buf_2
  foreach name [root_delay_names] {
    if {$name ni $existing} {
      dict set trial_buffers $mux $name
    }
  }
}
set trial [case_means]
set steps {}
foreach case $cases {
  foreach mux $muxes {
    dict set steps $case $mux [expr {[dict get $trial $case $mux] - [dict get $means $case $mux]}]
  }
}

# Counts of zero to three steps, fewest buffers among equal spreads
set best_counts {g0 0 g1 0 g2 0 g3 0}
set best_spread [group_spread $means $steps $best_counts $cases]
set best_total 0
foreach c0 {0 1 2 3} {
  foreach c1 {0 1 2 3} {
    foreach c2 {0 1 2 3} {
      foreach c3 {0 1 2 3} {
        set counts [dict create g0 $c0 g1 $c1 g2 $c2 g3 $c3]
        set trial_spread [group_spread $means $steps $counts $cases]
        set total [expr {$c0 + $c1 + $c2 + $c3}]
        if {$trial_spread < $best_spread - 0.01
            || ($trial_spread < $best_spread + 0.001 && $total < $best_total)} {
          set best_counts $counts
          set best_spread $trial_spread
          set best_total $total
        }
      }
    }
  }
}
set shift_cases {{shift slow} {shift fast}}
set reference {}
foreach case $shift_cases {
  dict set reference $case [expr {[dict get $means $case g3] + [dict get $best_counts g3] * [dict get $steps $case g3]}]
}
dict set best_counts apb [root_count $means $steps apb $reference $shift_cases]
puts "Root trim: [join [lmap {mux count} $best_counts { format "%s +%d" $mux $count }] ", "], groups within [format %.3f $best_spread] ns"

# The trial step stays where one or more is wanted.
dict for {mux count} $best_counts {
  if {$count == 0} {
    remove_buffers [dict get $trial_buffers $mux]
  } elseif {$count > 1} {
    delay_root $mux [expr {$count - 1}] sg13g2_buf_2
  }
}

foreach {case values} [case_means] {
  puts [format "Trimmed tree means, %s: %s, groups within %.3f ns" $case \
    [join [lmap {mux mean} $values { format "%s %.3f" $mux $mean }] ", "] [spread [dict filter $values key g*]]]
}
