source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round up to the next step counted from origin.
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]

# UTILIZATION
# Measured only now, with the synthesis buffers gone and the scan flops in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "Core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set anchor_banks {}
set symbol_halves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[regexp {u_anchor\..*bank(\d+)_copy(\d+)} [$inst getName] -> bank copy]} {
    dict set anchor_banks $bank $copy $inst
  } elseif {[regexp {u_sym_buf\..*pair(\d+)_(low|high)} [$inst getName] -> pair half]} {
    dict set symbol_halves $pair $half $inst
  } else {
    utl::error FLW 901 "Macro [$inst getName] belongs to no sandwich of the floorplan"
  }
}
if {[dict size $anchor_banks] != 4 || [dict size $symbol_halves] != 2} {
  utl::error FLW 902 "Expected four anchor banks and two symbol pairs"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# A sandwich is one macro in R0 above a channel and its partner in MX below,
# so that both pin edges face the channel. The upper macro sits on a row
# boundary counted from row_origin. Macros are placed exactly where computed,
# since their pins are not on a common pitch that tracks could follow.
set channel 110.0
proc place_sandwich {upper lower x bottom channel row_origin row_height} {
  lassign [macro_size $lower] width height
  set upper_bottom [snap_up [expr {$bottom + $height + $channel}] $row_origin $row_height]
  place_macro -macro_name [$lower getName] -location [list $x $bottom] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_bottom] -orientation R0 -exact
  return [expr {$upper_bottom + $height}]
}

# Anchor store: banks 0 and 2 in the west column, 1 and 3 in the east one,
# the lower sandwiches on the core's bottom edge. Two rows of backs meet
# between the sandwiches of a column.
lassign [macro_size [dict get $anchor_banks 0 0]] anchor_width anchor_height
set back_gap [expr {2 * $row_height}]
set east_x [expr {$core_right - $anchor_width}]
set lower_top [place_sandwich [dict get $anchor_banks 2 0] [dict get $anchor_banks 2 1] $core_left $core_bottom \
  $channel $core_bottom $row_height]
place_sandwich [dict get $anchor_banks 3 0] [dict get $anchor_banks 3 1] $east_x $core_bottom \
  $channel $core_bottom $row_height
set upper_bottom [snap_up [expr {$lower_top + $back_gap}] $core_bottom $row_height]
set anchor_top [place_sandwich [dict get $anchor_banks 0 0] [dict get $anchor_banks 0 1] $core_left $upper_bottom \
  $channel $core_bottom $row_height]
place_sandwich [dict get $anchor_banks 1 0] [dict get $anchor_banks 1 1] $east_x $upper_bottom \
  $channel $core_bottom $row_height

# Symbol buffer: pair 0 in the NW corner and pair 1 in the NE corner, the low
# half in R0 on the core's top edge.
lassign [macro_size [dict get $symbol_halves 0 low]] symbol_width symbol_height
set symbol_bottom [expr {$core_top - 2 * $symbol_height - $channel}]
set symbol_bottom [expr {floor(($symbol_bottom - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set symbol_east_x [expr {$core_right - $symbol_width}]
foreach {pair x} [list 0 $core_left 1 $symbol_east_x] {
  set low [dict get $symbol_halves $pair low]
  set high [dict get $symbol_halves $pair high]
  place_macro -macro_name [$high getName] -location [list $x $symbol_bottom] -orientation MX -exact
  place_macro -macro_name [$low getName] -location [list $x [expr {$core_top - $symbol_height}]] -orientation R0 -exact
}

set band_height [expr {$symbol_bottom - $anchor_top}]
if {$band_height < 100.0} {
  utl::error FLW 903 [format "Only %.1f um between anchor store and symbol buffer" $band_height]
}
puts [format "Pass-through band %.1f um high, centre column %.1f um wide" \
  $band_height [expr {$east_x - $core_left - $anchor_width}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# The narrow gap between the backs of two anchor sandwiches can be reached by
# neither channel, so nothing is placed there.
foreach x [list $core_left $east_x] {
  odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round($lower_top * $dbu)}] \
    [expr {round(($x + $anchor_width) * $dbu)}] [expr {round($upper_bottom * $dbu)}]
}
