source $::env(FLOW_SCRIPTS)/clock_trees.tcl

# FAR CLOCK PINS
# A few registers lie far from the leaf that clocks them. In run 24c the BIST
# fail flags u_mbist.fail_macro hung 290 to 650 um from theirs, and
# two of them slewed at 156 ps at the typical corner (limit 150 ps). A
# register more than 200 um from the cell that drives its clock moves to the
# nearest net of the same clock gate's copies, or of the same root's leaves,
# that drives fewer than eight pins.
set far_limit 200.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    continue
  }
  set family [clock_family [$driver getInst]]
  if {![llength $family]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE"
        || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance > $far_limit} {
      lappend far [list $iterm $family $distance]
    }
  }
}

# Where every net of the family is full, the far registers of one net get a
# buffer of their own at their centre, one buffer for each cluster of them
# within 100 um, so that a strong edge drives the short wires to them. In run
# 24d such a buffer stood beside the leaf and still drove 290 and 370 um to
# u_mbist.fail_macro[0] and [1], which slewed at 162 ps at typical.
set moved 0
set kept {}
foreach entry $far {
  lassign $entry iterm family distance
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set target [nearest_clock_net $family $x $y $net]
  if {$target ne "" && $target ne $net} {
    $iterm disconnect
    $iterm connect $target
    set target_driver [[driver_iterm $target] getInst]
    lassign [$target_driver getLocation] tx ty
    puts [format "Clock pin %s: %.0f um from its driver, moved to %s, %.0f um" [$inst getName] $distance \
      [$target getName] [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
    incr moved
  } else {
    dict lappend kept [$net getName] $iterm
    puts [format "Clock pin %s: %.0f um from %s, every net of its family full" [$inst getName] $distance \
      [[[driver_iterm $net] getInst] getName]]
  }
}

set cluster_reach [expr {100.0 * $dbu}]
set buffered 0
dict for {net_name iterms} $kept {
  set clusters {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set index 0
    set joined 0
    foreach cluster $clusters {
      lassign [[[lindex $cluster 0] getInst] getLocation] cx cy
      if {abs($x - $cx) + abs($y - $cy) <= $cluster_reach} {
        lset clusters $index [concat $cluster [list $iterm]]
        set joined 1
        break
      }
      incr index
    }
    if {!$joined} {
      lappend clusters [list $iterm]
    }
  }
  foreach cluster $clusters {
    set loads [lmap pin [get_pins -of_objects [get_nets $net_name]] {
      expr {[sta::sta_to_db_pin $pin] in $cluster ? $pin : [continue]}
    }]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads \
      -location [location_of $cluster] -buffer_name clock_far_buffer
    incr buffered
  }
}
puts "Far clock pins: [llength $far], moved $moved, buffered behind $buffered new buffers"
