set block [ord::get_db_block]
interp recursionlimit {} 20000

# Metal2 and Metal4 are blocked over the macros, so a net between two anchor
# channels of one column must leave by one channel's mouth and enter by the
# other's. When a cell of bank 2 was placed in bank 0's channel, the router
# crossed the macros instead and never cleared its overflow. Each channel
# between two macros is therefore fenced for global placement and holds only
# the logic of its own bank or symbol pair.
# The fences are removed after global placement, so that repair and clock
# buffers can still be placed in the channels.

# CHANNEL OF EACH REGISTER AND MACRO
# Anchor bank b is channel b, symbol pair p is channel 4 + p.
proc seed_channel {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_anchor\.u_bank(\d)_copy\d\.} $name -> bank]} {
    return $bank
  }
  if {[regexp {^u_anchor\.(?:g_capture|read_return)\[(\d)\]} $name -> macro]} {
    return [expr {$macro / 2}]
  }
  if {[regexp {^u_mbist\.anchor_compare\[(\d)\]\.} $name -> macro]} {
    return [expr {$macro / 2}]
  }
  if {[regexp {^u_sym_buf\.u_pair(\d)_} $name -> pair]} {
    return [expr {4 + $pair}]
  }
  if {[regexp {^u_mbist\.symbol_compare\[(\d)\]\.} $name -> macro]} {
    return [expr {4 + $macro / 2}]
  }
  return ""
}

# Registers, latches, clock gates and macros end a cone.
proc is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set ::seed {}
set ::stop {}
foreach inst [$block getInsts] {
  set channel [seed_channel [$inst getName]]
  if {$channel ne ""} {
    dict set ::seed $inst $channel
  }
  if {[is_stop $inst]} {
    dict set ::stop $inst 1
  }
}

# REGISTERS NEXT TO ONE MACRO PAIR
# Synthesis renames register arrays (macro_addr[1][19] drives bank 3,
# macro_enable[0] bank 3, and every symbol capture register is named
# capture[0]), so the registers that drive a channel's macros, through the
# test-mode gating, or take their read data are found by connection.
proc macro_channels {net direction depth} {
  set channels {}
  foreach iterm [$net getITerms] {
    if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::seed $inst] && [[$inst getMaster] isBlock]} {
      lappend channels [dict get $::seed $inst]
    } elseif {$depth > 0 && ![dict exists $::stop $inst]} {
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "out" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend channels {*}[macro_channels [$next getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $channels]
}

set connected_registers 0
foreach inst [$block getInsts] {
  if {[dict exists $::seed $inst] || ![dict exists $::stop $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set channels {}
  foreach {pin direction} {Q out D in} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend channels {*}[macro_channels [$iterm getNet] $direction 2]
    }
  }
  set channels [lsort -unique $channels]
  if {[llength $channels] == 1} {
    dict set ::seed $inst [lindex $channels 0]
    incr connected_registers
  }
}
puts "Registers joined to the macros of one channel: $connected_registers"

# CHANNELS REACHED THROUGH LOGIC
# A gate joins a channel when every register or macro in its fan-in and
# fan-out cones that belongs to any channel belongs to that one.
set ::fanin {}
set ::fanout {}

proc neighbour_channels {inst direction} {
  set memo [expr {$direction eq "in" ? "::fanin" : "::fanout"}]
  if {[dict exists [set $memo] $inst]} {
    return [dict get [set $memo] $inst]
  }
  dict set $memo $inst {}
  set channels {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set is_output [$iterm isOutputSignal]
    if {($direction eq "in" && $is_output) || ($direction eq "out" && !$is_output)} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] != ($direction eq "in")} {
        continue
      }
      set next [$other getInst]
      if {[dict exists $::seed $next]} {
        lappend channels [dict get $::seed $next]
      } elseif {![dict exists $::stop $next]} {
        lappend channels {*}[neighbour_channels $next $direction]
      }
    }
    set channels [lsort -unique $channels]
  }
  dict set $memo $inst $channels
  return $channels
}

set members {}
foreach inst [$block getInsts] {
  if {[dict exists $::seed $inst]} {
    if {![[$inst getMaster] isBlock]} {
      dict lappend members [dict get $::seed $inst] $inst
    }
    continue
  }
  if {[dict exists $::stop $inst] || [$inst isFixed]} {
    continue
  }
  set channels [lsort -unique [concat [neighbour_channels $inst in] [neighbour_channels $inst out]]]
  if {[llength $channels] == 1} {
    dict lappend members [lindex $channels 0] $inst
  }
}

# FENCES
# A channel runs the width of its sandwich, between the lower macro's pin
# edge and the upper one's.
set sandwiches {
  0 u_anchor.u_bank0_copy0 u_anchor.u_bank0_copy1
  1 u_anchor.u_bank1_copy0 u_anchor.u_bank1_copy1
  2 u_anchor.u_bank2_copy0 u_anchor.u_bank2_copy1
  3 u_anchor.u_bank3_copy0 u_anchor.u_bank3_copy1
  4 u_sym_buf.u_pair0_low u_sym_buf.u_pair0_high
  5 u_sym_buf.u_pair1_low u_sym_buf.u_pair1_high
}

set dbu [$block getDbUnitsPerMicron]
foreach {channel upper_name lower_name} $sandwiches {
  set upper [[$block findInst $upper_name.u_macro] getBBox]
  set lower [[$block findInst $lower_name.u_macro] getBBox]
  set x0 [$upper xMin]
  set y0 [$lower yMax]
  set x1 [$upper xMax]
  set y1 [$upper yMin]

  set region [odb::dbRegion_create $block macro_channel_$channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region macro_channel_$channel]

  set area 0.0
  foreach inst [dict get $members $channel] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "Channel %d (%s): %d cells, %.0f um2, %.1f%% of the channel" $channel $upper_name \
    [llength [dict get $members $channel]] [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}


# PASS-THROUGH STAGES
# Stage 1 is fenced in the band over the west anchor column, next to the
# centre column, and stage 2 likewise in the east, near a third and two thirds
# of the way across. At the core's edges, where the placer put them in run
# 10, their clock came 0.63 ns after the group's mean through two channel
# mouths, which cost port-register skew, stagger and shift hold at pt_in.
# Fenced inside the centre column (run 12) they displaced the multiply-
# accumulate logic, and setup after the tree fell from -1.96 to -5.85 ns.
# The global placer counts every fixed cell of the core against each region
# (GPL-0301 at 100 um wide), so the fences are 200 um wide.
set west_column [[$block findInst u_anchor.u_bank0_copy0.u_macro] getBBox]
set east_column [[$block findInst u_anchor.u_bank1_copy0.u_macro] getBBox]
set symbol_pair [[$block findInst u_sym_buf.u_pair0_high.u_macro] getBBox]
set stage_width [expr {round(200 * $dbu)}]
set stage_margin [expr {round(10 * $dbu)}]
set band_bottom [expr {[$west_column yMax] + $stage_margin}]
set band_top [expr {[$symbol_pair yMin] - $stage_margin}]
foreach {stage pattern x0} [list 1 {^u_pass\.stage1\\?\[} [expr {[$west_column xMax] - $stage_margin - $stage_width}] \
                              2 {^u_pass\.data_out\\?\[} [expr {[$east_column xMin] + $stage_margin}]] {
  set region [odb::dbRegion_create $block pass_stage_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $band_bottom [expr {$x0 + $stage_width}] $band_top
  set group [odb::dbGroup_create $region pass_stage_$stage]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count < 136} {
    utl::error FLW 907 "Pass-through stage $stage has only $count cells"
  }
  puts [format "Pass-through stage %d: %d cells at x %.1f um" $stage $count [expr {double($x0) / $dbu}]]
}
