set project [file normalize [file dirname [info script]]/../..]
set placed_file $::env(CHECK_DATABASE)
set floorplan_file [file join [file dirname $placed_file] 2_floorplan.odb]
set failures 0

proc judge {item passed detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# FLOW SETTINGS
set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# START OF PLACEMENT
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {abs($utilization - 52.0) <= 2.0}] \
  [format "%.1f%% of the core at the start of placement (required 52%%, within 2 points)" $utilization]

set ratio [expr {double([$core dx]) / [$core dy]}]
judge outline [expr {abs($ratio - 2.0) <= 0.05}] \
  [format "core %.2f x %.2f um, width over height %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]

# The die and core that RTL freeze fixed, against the flow's settings.
set die [$block getDieArea]
set drawn [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
set drawn_core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set frozen 1
foreach value $drawn expected {0 0 2552.64 1288.98} {
  if {abs($value - $expected) > 0.001} {
    set frozen 0
  }
}
foreach value $drawn_core expected [dict get $settings CORE_AREA] {
  if {abs($value - $expected) > 0.001} {
    set frozen 0
  }
}
judge "frozen outline" $frozen [format "die %.2f x %.2f um, core from (%.2f, %.2f) to (%.2f, %.2f)" \
  [lindex $drawn 2] [lindex $drawn 3] {*}$drawn_core]

# PLACED DATABASE
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# MACRO ORIENTATION
# Within each sandwich the upper macro is R0 and the lower one MX, so both pin
# edges face the channel between them.
set sandwiches {}
foreach inst $macros {
  if {[regexp {bank(\d+)_copy(\d+)} [$inst getName] -> bank copy]} {
    dict set sandwiches "bank $bank" [expr {$copy == 0 ? "upper" : "lower"}] $inst
  } elseif {[regexp {pair(\d+)_(low|high)} [$inst getName] -> pair half]} {
    dict set sandwiches "symbol pair $pair" [expr {$half eq "low" ? "upper" : "lower"}] $inst
  }
}
set wrong {}
dict for {name pair} $sandwiches {
  if {[dict size $pair] != 2} {
    lappend wrong "$name incomplete"
    continue
  }
  set upper [dict get $pair upper]
  set lower [dict get $pair lower]
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" || $channel < 110.0
      || [[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
    lappend wrong [format "%s %s/%s channel %.1f um" $name [$upper getOrient] [$lower getOrient] $channel]
  }
}
judge "macro orientation" [expr {[dict size $sandwiches] == 6 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[dict size $sandwiches] sandwiches, R0 over MX, channels of 110 um or more"}]

# KEEP-OUTS
# A gap under 20 um between two macros stacked one over the other is
# reachable by neither channel and must be covered by a placement blockage.
set gaps 0
set open {}
foreach upper $macros {
  foreach lower $macros {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set gap [expr {[$top yMin] - [$bottom yMax]}]
    if {$gap <= 0 || $gap >= 20000 || [$top xMin] >= [$bottom xMax] || [$bottom xMin] >= [$top xMax]} {
      continue
    }
    incr gaps
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] <= [$bottom yMax] && [$box yMax] >= [$top yMin]
          && [$box xMin] <= max([$top xMin], [$bottom xMin]) && [$box xMax] >= min([$top xMax], [$bottom xMax])} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open "[$lower getName] to [$upper getName]"
    }
  }
}
judge keep-outs [expr {$gaps > 0 && ![llength $open]}] \
  [expr {[llength $open] ? "open gaps: [join $open {, }]" : "$gaps narrow gaps between macro backs, each blocked"}]

# PIN SIDES
# out_* leave on the south edge under the centre column, pt_in enters on the
# west and pt_out leaves on the east edge in the band between anchor store and
# symbol buffer, and every other port is on the north edge between the two
# symbol sandwiches.
set symbol_boxes [lmap inst $macros { expr {[string match *u_sym_buf* [$inst getName]] ? [$inst getBBox] : [continue]} }]
set anchor_boxes [lmap inst $macros { expr {[string match *u_anchor* [$inst getName]] ? [$inst getBBox] : [continue]} }]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set north_span [list [tcl::mathfunc::max {*}[lmap box $symbol_boxes { expr {[$box xMax] < $middle ? [$box xMax] : [continue]} }]] \
  [tcl::mathfunc::min {*}[lmap box $symbol_boxes { expr {[$box xMin] > $middle ? [$box xMin] : [continue]} }]]]
set south_span [list [tcl::mathfunc::max {*}[lmap box $anchor_boxes { expr {[$box xMax] < $middle ? [$box xMax] : [continue]} }]] \
  [tcl::mathfunc::min {*}[lmap box $anchor_boxes { expr {[$box xMin] > $middle ? [$box xMin] : [continue]} }]]]
set band [list [tcl::mathfunc::max {*}[lmap box $anchor_boxes { $box yMax }]] \
  [tcl::mathfunc::min {*}[lmap box $symbol_boxes { $box yMin }]]]

set misplaced {}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
    set within [expr {$x > [lindex $north_span 0] && $x < [lindex $north_span 1]}]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set within [expr {$x > [lindex $south_span 0] && $x < [lindex $south_span 1]}]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set within [expr {$y > [lindex $band 0] && $y < [lindex $band 1]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set within [expr {$y > [lindex $band 0] && $y < [lindex $band 1]}]
  } else {
    set side inside
    set within 0
  }
  switch -glob $name {
    out_* { set wanted south }
    pt_in* { set wanted west }
    pt_out* { set wanted east }
    default { set wanted north }
  }
  dict incr sides $side
  if {$side ne $wanted || !$within} {
    lappend misplaced "$name on $side"
  }
}
judge "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {, }]" : $sides}]

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. TopMetal1 carries only the grid, and
# TopMetal2 belongs to the chip.
set limit [[$tech findLayer Metal5] getRoutingLevel]
set above {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
}
set topmetal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr topmetal2
      }
    }
  }
}
set routed_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set settings_ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && $routed_top eq "Metal5"
  && [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel] >= 1}]
judge "routing layers" [expr {$settings_ok && ![llength $above] && !$topmetal2}] \
  [format "signals %s to %s, %d signal nets or pins above Metal5, %d TopMetal2 shapes" \
    [dict get $settings MIN_ROUTING_LAYER] $routed_top [llength $above] $topmetal2]

# TOPMETAL1 STRAPS
# Widths and spaces are held to the kit's TM1.a and TM1.b, the straps to the
# width above which the kit asks for slits (Slt.c), and their share of the
# core to the density window of TM1.c and TM1.d.
set rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
set rules [read [open $rules_file]]
foreach key {TM1_a TM1_b TM1_c TM1_d Slt_c} {
  regexp "\"$key\":\\s*(\[0-9.\]+)" $rules -> rule($key)
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]] [microns [expr {[$box yMax] - [$box yMin]}]]]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
set widths [lmap strap $straps { expr {[lindex $strap 1] - [lindex $strap 0]} }]
set spaces {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  lappend spaces [expr {[lindex $right 0] - [lindex $left 1]}]
}
set covered 0.0
foreach strap $straps width $widths {
  set covered [expr {$covered + $width * [lindex $strap 2]}]
}
set density [expr {$covered / ([microns [$core dx]] * [microns [$core dy]])}]
set narrowest [tcl::mathfunc::min {*}$widths]
set widest [tcl::mathfunc::max {*}$widths]
set closest [tcl::mathfunc::min {*}$spaces]
judge "TopMetal1 straps" [expr {$narrowest >= $rule(TM1_a) && $widest < $rule(Slt_c) && $closest >= $rule(TM1_b)
    && $density >= $rule(TM1_c) && $density <= $rule(TM1_d)}] \
  [format "%d straps %.2f to %.2f um wide, %.2f um apart at least, %.1f%% of the core" \
    [llength $straps] $narrowest $widest $closest [expr {100.0 * $density}]]

# SCAN FLOPS
# Every flop is a scan flop, and no latch is left. Clock gates are not flops.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
judge "scan flops" [expr {$scan > 0 && ![llength $plain]}] \
  [expr {[llength $plain] ? "[llength $plain] plain: [join [lrange $plain 0 4] {, }]" : "$scan scan flops, no plain flop or latch"}]

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: every item passed"
