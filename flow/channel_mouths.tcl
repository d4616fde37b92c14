set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# A channel lies between a macro in MX and one in R0 straight above it, whose
# pin edges face each other.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set ::channels {}
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set low [$lower getBBox]
  foreach upper $macros {
    set up [$upper getBBox]
    if {[$upper getOrient] eq "R0" && [$up xMin] == [$low xMin] && [$up yMin] > [$low yMax]
        && [$up yMin] - [$low yMax] < 200 * $dbu} {
      lappend ::channels [list [$low xMin] [$low yMax] [$low xMax] [$up yMin]]
    }
  }
}
puts "Macro channels: [llength $::channels]"

# MOUTH BUFFERS
# The placer keeps a fence's own cells in it but lets other cells in too, the
# resizer's buffers join no fence, and a cell outside the channels can sit
# above or below a macro column. Every net that joins a channel to anywhere
# else therefore passes through a buffer at the channel's open end. Without
# it the net's Steiner tree crosses the macros, where no vertical route
# exists, and the router's search stays inside the net's bounding box.

# A macro pin's centre lies just inside the macro, so a channel reaches 5 um
# into the macros above and below it.
proc channel_of {x y} {
  set reach [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 0
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return $index
    }
    incr index
  }
  return -1
}

set core [$block getCoreArea]
set ::core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set ::mouth_buffers 0

# A buffer sits just outside its channel's open end, level with the pins it
# serves, so that their wires leave the channel straight.
proc buffer_at_mouth {net channel iterms {buffer_cell sg13g2_buf_2}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lindex $::channels $channel] x0 y0 x1 y1
  set x [expr {$x0 < $::core_middle ? $x1 + 5 * $dbu : $x0 - 10 * $dbu}]
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {$y + $pin_y}]
  }
  set y [expr {min(max($y / [llength $iterms], $y0 + 2 * $dbu), $y1 - 2 * $dbu)}]
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
    -load_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name channel_mouth_[incr ::mouth_buffers]
}

# The channel whose mouth a buffer of this script serves, or -1. The stage
# after placement finds the buffers of the stage before by name and place.
proc mouth_of {inst} {
  if {![string match channel_mouth_* [$inst getName]]} {
    return -1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    set mouth_x [expr {$x0 < $::core_middle ? $x1 : $x0}]
    if {abs($x - $mouth_x) < 60 * $dbu && $y > $y0 - 30 * $dbu && $y < $y1 + 30 * $dbu} {
      return $index
    }
    incr index
  }
  return -1
}

# The driver's channel and the loads by channel. A buffer at a mouth counts
# as outside every channel when it drives, and as its own kind, -2, needing
# no buffer, when it is a load. Clock nets are left to the tree builder.
proc net_channels {net} {
  set driver -1
  set driver_mouth -1
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set channel [channel_of $x $y]
    if {[$iterm isOutputSignal]} {
      set driver_mouth [mouth_of [$iterm getInst]]
      set driver [expr {$driver_mouth >= 0 ? -1 : $channel}]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      return {}
    } elseif {[mouth_of [$iterm getInst]] >= 0} {
      dict lappend loads -2 $iterm
    } else {
      dict lappend loads $channel $iterm
    }
  }
  return [list $driver $driver_mouth $loads]
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] ? $net : [continue]}
  }
}

# CLOCK NETS
# Run once the tree is built, with ::mouth_clock_nets set. The tree builder
# splits its levels by position alone, so one of its buffers can drive leaves
# in two channels of a column, or reach a channel from the band above it.
# Such a net is given a buffer at the mouth of each channel that it leaves
# or enters across a macro, before the trees are balanced, so that the
# balance measures it. A net that enters a channel from the centre already
# runs through the mouth and is left alone. Loads in another channel of the
# column get a buffer at their own channel's mouth, because in run 10 they
# shared the driver's mouth buffer and a spine buffer inside the driver's
# channel, whose net then doubled back through both mouths (bank 2's copy 1
# clock 0.54 ns after its group's mean).
proc across_macros {channel x} {
  lassign [lindex $::channels $channel] x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1}]
}

# A mouth buffer's loads can lie anywhere along its channel. Where one lies
# over 100 um from the buffer, the loads get a second buffer at their centre,
# because in run 09 a mouth buffer that drove eight clock gates along bank 0
# gave them 0.70 ns of slew at the typical corner.
set ::spine_buffers 0
proc clock_spine {iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $iterms 0] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x0 y0
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set far 0
  set xs 0.0
  set ys 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  if {$far <= 100 * $dbu} {
    return
  }
  set count [llength $loads]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
    -load_pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
    -location [list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]] \
    -buffer_name clock_spine_[incr ::spine_buffers]
}

if {[info exists ::mouth_clock_nets] && $::mouth_clock_nets} {
  set clock_nets [lmap net [$block getNets] {
    expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] ? $net : [continue]}
  }]
  foreach net $clock_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend loads [channel_of $x $y] [list $iterm $x]
      }
    }
    if {$driver eq "" || [mouth_of [$driver getInst]] >= 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set from [channel_of $driver_x $driver_y]
    set away {}
    dict for {channel entries} $loads {
      foreach entry $entries {
        lassign $entry iterm x
        if {$from >= 0 && $channel >= 0 && $channel != $from} {
          dict lappend enter $channel $iterm
        } elseif {$from >= 0 && $channel < 0 && [across_macros $from $x]} {
          lappend away $iterm
        } elseif {$from < 0 && $channel >= 0 && [across_macros $channel $driver_x]} {
          dict lappend enter $channel $iterm
        }
      }
    }
    if {[llength $away] > 0} {
      buffer_at_mouth $net $from $away sg13g2_buf_8
      clock_spine $away
    }
    if {[info exists enter]} {
      dict for {channel iterms} $enter {
        buffer_at_mouth $net $channel $iterms sg13g2_buf_8
        clock_spine $iterms
      }
      unset enter
    }
  }
  puts "Mouth buffers on clock nets: $::mouth_buffers, with $::spine_buffers buffers among their loads"
  detailed_placement
  utl::info FLW 906 "Placement violations after the clock mouth buffers [check_placement -verbose]."
  estimate_parasitics -placement
  return
}

# BROADCAST TREES
# The resizer's buffer trees for nets that reach several channels, such as
# the anchor write data, can branch inside a channel, so that one branch
# enters the channel by its mouth and leaves again by the same mouth. Loads
# outside the channel are therefore taken from the tree above the point where
# it entered, found through plain buffers only, and each channel is crossed
# once.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set moved_loads 0
foreach net [signal_nets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set channel [channel_of $x $y]
  if {$channel < 0 || [mouth_of [$driver getInst]] >= 0} {
    continue
  }
  set away {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {[channel_of $x $y] != $channel} {
        lappend away $iterm
      }
    }
  }
  if {![llength $away]} {
    continue
  }

  # Up the buffers inside the channel, then past the mouth buffer that
  # brought the signal in.
  set upstream ""
  set inst [$driver getInst]
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set above [driver_of $input]
    if {$above eq ""} {
      break
    }
    lassign [$above getAvgXY] found x y
    set inside [expr {[channel_of $x $y] == $channel}]
    if {[is_buffer [$above getInst]] && [mouth_of [$above getInst]] == $channel} {
      set upstream [[[$above getInst] findITerm A] getNet]
    } elseif {!$inside} {
      set upstream $input
    } elseif {[is_buffer [$above getInst]]} {
      set inst [$above getInst]
      continue
    }
    break
  }
  if {$upstream eq "" || $upstream eq "NULL"} {
    continue
  }
  foreach iterm $away {
    $iterm disconnect
    $iterm connect $upstream
    incr moved_loads
  }
}
puts "Loads taken from above a channel's entry: $moved_loads"

# The resizer stops on parasitics that the moves left stale (EST-0104).
if {$moved_loads} {
  estimate_parasitics -placement
}

# Leaving a channel
foreach net [signal_nets] {
  lassign [net_channels $net] driver driver_mouth loads
  if {$driver eq "" || $driver < 0} {
    continue
  }
  set away {}
  dict for {channel iterms} $loads {
    if {$channel != $driver && $channel != -2} {
      lappend away {*}$iterms
    }
  }
  if {[llength $away] > 0} {
    buffer_at_mouth $net $driver $away
  }
}

# Entering a channel, which also takes the nets of the buffers above. A
# buffer at a channel's own mouth may drive into it. One that drives macro
# pins is a buf_4, because the write data and BIST address run along the whole
# channel to both copies, and in run 10 such nets reached 1.0 ns of slew at
# the macros' pins against their limit of 0.595 ns.
proc mouth_cell {iterms} {
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return sg13g2_buf_4
    }
  }
  return sg13g2_buf_2
}

foreach net [signal_nets] {
  lassign [net_channels $net] driver driver_mouth loads
  if {$driver eq "" || $driver >= 0} {
    continue
  }
  dict for {channel iterms} $loads {
    if {$channel >= 0 && $channel != $driver_mouth} {
      buffer_at_mouth $net $channel $iterms [mouth_cell $iterms]
    }
  }
}
puts "Mouth buffers: $::mouth_buffers"

detailed_placement
utl::info FLW 905 "Placement violations after the mouth buffers [check_placement -verbose]."
estimate_parasitics -placement
