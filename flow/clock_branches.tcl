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
    dict lappend branches [$mouth getName] [dict get $offsets $name]
  }
}

set lifted 0
dict for {mouth_name values} $branches {
  set latest [tcl::mathfunc::max {*}$values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set levels [expr {$latest > $late_limit ? min(2, int(ceil(($latest - 0.2) / 0.12))) : 0}]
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
  puts [format "Channel branch %s: %d registers, mean %+.3f ns, latest %+.3f ns, skips %s" $mouth_name \
    [llength $values] $mean $latest [expr {[llength $skipped] ? [join $skipped ", "] : "none"}]]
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
