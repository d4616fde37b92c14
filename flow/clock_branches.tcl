source $::env(FLOW_SCRIPTS)/clock_trees.tcl

# LATE CHANNEL BRANCHES
# A channel's clock enters by a mouth buffer and runs along the channel from
# a spine buffer, two stages more than a leaf beside the tree. In run 24d the
# BIST compare registers of anchor banks 0 and 1 came 0.50 ns after group
# 0's mean at slow in shift, over the stagger's 0.4 ns. A mouth whose
# registers lie more than 0.3 ns late is hung one level higher in the tree
# for each 0.12 ns over 0.2 ns, at most two, where the net above drives
# fewer than eight pins and the buffer skipped drives others too. The mouth
# and its spine buffers become sg13g2_buf_16.
# A branch that lies late on average and launches a path within 0.1 ns of a
# setup miss goes up one level as well, where the paths that it captures
# keep 0.5 ns. In runs 24f and 24g the anchor transport registers of bank 0's
# channel, 0.14 ns after group 1's mean, launched the only misses (-0.024
# and -0.030 ns into the first multiplier stage of group 0).
set late_limit 0.3
set block [ord::get_db_block]

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc branch_mouth {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match channel_mouth_* [$inst getName]]} {
      return $inst
    }
    set input [clock_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set arrivals [tree_arrivals shift]
set offsets [tree_offsets $arrivals slow]
set branches {}
dict for {name pin} $arrivals {
  if {[dict get $pin kind] ne "sink"} {
    continue
  }
  set mouth [branch_mouth [dict get $pin iterm]]
  if {$mouth ne ""} {
    dict lappend branches [$mouth getName] [list [dict get $offsets $name] [[dict get $pin iterm] getInst]]
  }
}

set ::timing_pins {}
foreach pin [get_pins -hierarchical {*/Q */D}] {
  dict set ::timing_pins [sta::sta_to_db_pin $pin] $pin
}
proc worst_slack_at {insts pin_name} {
  set worst 1e9
  foreach inst $insts {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [dict exists $::timing_pins $iterm]} {
      set worst [expr {min($worst, [get_property [dict get $::timing_pins $iterm] slack_max])}]
    }
  }
  return $worst
}

set lifted 0
dict for {mouth_name entries} $branches {
  set values [lmap entry $entries { lindex $entry 0 }]
  set insts [lmap entry $entries { lindex $entry 1 }]
  set latest [tcl::mathfunc::max {*}$values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set launch [worst_slack_at $insts Q]
  set capture [worst_slack_at $insts D]
  set levels [expr {$latest > $late_limit ? min(2, int(ceil(($latest - 0.2) / 0.12))) : 0}]
  if {$mean > 0.1 && $launch < 0.1 && $capture > 0.5} {
    set levels [expr {max($levels, 1)}]
  }
  set mouth [$block findInst $mouth_name]
  set input [$mouth findITerm A]
  set net [$input getNet]
  set skipped {}
  while {[llength $skipped] < $levels} {
    set parent [[driver_iterm $net] getInst]
    set above [clock_input $parent]
    if {![string match clkbuf_* [$parent getName]] || $above eq "" || [load_count $net] < 2
        || [load_count [$above getNet]] >= 8} {
      break
    }
    lappend skipped [$parent getName]
    set net [$above getNet]
  }
  puts [format "Channel branch %s: %d registers, mean %+.3f ns, latest %+.3f ns, setup launched %+.3f, captured %+.3f ns, skips %s" \
    $mouth_name [llength $values] $mean $latest [expr {min($launch, 99.0)}] [expr {min($capture, 99.0)}] \
    [expr {[llength $skipped] ? [join $skipped ", "] : "none"}]]
  if {![llength $skipped]} {
    continue
  }
  $input disconnect
  $input connect $net
  $mouth swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  foreach iterm [[[$mouth findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_spine_* [$load getName]]} {
      $load swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    }
  }
  incr lifted
}
puts "Channel branches lifted: $lifted of [dict size $branches]"
