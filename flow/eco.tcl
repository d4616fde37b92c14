set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : $mode eq "func" ? "full" : "none"}]

# LOAD
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The clock round trims the trees' root delays on the routed wires, on the
# flow's constraints. The capture round repairs hold between the groups with
# the scan clocks aligned. Its clocks take the core clock's period, so the
# repair keeps the functional setup of the paths that it pads. The shift round repairs hold on
# the shift constraints, where run 13c left the chain heads behind scan_in
# and the APB inputs 0.079 ns short at the fast corner. The functional and
# trim rounds repair setup and hold on the flow's constraints.
set ::clock_tree_built 1
if {$mode eq "capture"} {
  set ::capture_period 7.2727
  read_sdc $::env(PROJECT_DIR)/constraints/capture.sdc
} elseif {$mode eq "shift"} {
  read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
  # Padding sym_valid here would spend its functional budget at the input
  # clock gate, as in the tree stage's shift round. The last round leaves out
  # only the paths into clock gate enables, because run 24e's sign-off found
  # u_sym_buf.frame_error 0.003 ns short behind sym_valid at fast, after
  # every earlier round had left that path alone.
  if {$route eq "fresh"} {
    set_false_path -hold -from [get_ports {sym_valid sym_first}] \
      -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == GATE"]
  } else {
    set_false_path -hold -from [get_ports {sym_valid sym_first}]
  }
} else {
  read_sdc $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]

# The fill comes out before the parasitics are read, because removing cells
# afterwards leaves the resizer with stale parasitics (EST-0104).
remove_fillers

# PARASITICS
# After detailed routing the rounds read the routed wires' extraction. Ahead
# of global routing the capture and shift rounds repair hold on placement
# parasitics, and the functional round then runs in the global-route stage.
if {$stage eq "route"} {
  set ::extract_stem $::env(ECO_OUTPUT)
  source $::env(FLOW_SCRIPTS)/extract.tcl
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# REPAIR
# Each cell's master, orientation, place and the net on each pin, to find
# what the repairs changed.
proc cell_state {inst} {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The last round opens no incremental session. Where one stopped (GRT-0183)
# and the block was routed afresh, the antenna repair then sent the detailed
# route from no violation to 68,579 (run 24d's trials), and the hold repair
# on the global routes had seen 1 of the 62 endpoints that the extraction
# showed.
if {$stage eq "route" && $route ne "fresh"} {
  global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)

# The resizer estimates the nets that it changes only from its own
# parasitics, and with the extracted ones alone it gave every new net no wire
# at all (EST-0027): run 13c's functional round reported -0.952 ns and
# sign-off -1.897 ns. The hold rounds therefore estimate from the global
# routes. On run 13c's routed database they read -1.437 ns against -1.369 ns
# extracted, where placement parasitics read -0.978 ns.
# The functional round stays on the extracted parasitics. In run 17 its
# estimate from the global routes read -5.496 ns against -0.828 ns extracted
# (-3.637 ns after a full global route), and repair_design then stopped on a
# net whose global route reached one of its two pins (RSZ-0074).
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$mode in {capture shift} && $route ne "fresh"} {
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Run 24's ECO repaired setup to zero on the extraction, and its detailed
# route gave back 0.40 ns, so the functional round repairs to a margin.
# A hold margin of 0.1 ns in the shift round put in 148 buffers on run 24's
# database (56 at 0.05 ns), and the incremental route after them stopped on
# GRT-0183 and the fresh one on GRT-0172, so hold keeps the flow's margin.
if {$mode eq "func"} {
  if {$stage eq "route"} {
    set ::setup_repair_args {-setup_margin 0.3}
  }
  source $::env(FLOW_SCRIPTS)/repair_func.tcl
  set ::setup_repair_args {}
}
# The trim round follows the functional round's full reroute, which moves
# the group means and the worst paths again (run 24c: stagger from 0.062 to
# 0.118 ns, setup from -0.090 to -0.412 ns).
if {$mode eq "trim"} {
  source $::env(FLOW_SCRIPTS)/clock_branches.tcl
  source $::env(FLOW_SCRIPTS)/clock_pins.tcl
  source $::env(FLOW_SCRIPTS)/clock_trim.tcl
  # The design repair's new nets have no extracted wire, so its buffers look
  # stronger than they will be once routed. A sg13g2_buf_2 that it gave eight
  # of bank 0's write-data pins in run 24d slewed at 0.612 ns after the
  # reroute (limit 0.595 ns), so this round buffers with sg13g2_buf_4 and up.
  # With sg13g2_buf_2 barred, the repair took delay cells for its fan-out
  # buffers, so those are barred here as well.
  set_dont_use [get_lib_cells {*/sg13g2_buf_2 */sg13g2_dlygate*}]
  set ::setup_repair_args {-setup_margin 0.1}
  source $::env(FLOW_SCRIPTS)/repair_func.tcl
  set ::setup_repair_args {}
  unset_dont_use [get_lib_cells {*/sg13g2_buf_2 */sg13g2_dlygate*}]
  source $::env(FLOW_SCRIPTS)/drive_buffers.tcl
}
if {$mode eq "clock"} {
  source $::env(FLOW_SCRIPTS)/clock_trim.tcl
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if {$mode eq "func" && $stage eq "route"} {
  source $::env(FLOW_SCRIPTS)/capture_moves.tcl
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Nets at a new, removed, resized, moved or flipped cell, or at a pin that
# changed net, lose their wires, so that the router lays them again from the
# updated guides. The resizer also swaps pins without moving a cell (342 in
# the functional round of run 09).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $now} {
      continue
    }
    foreach net_name [lindex $old end] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name state} $before {
  foreach net_name [lindex $state end] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
# After detailed routing the functional round routes every signal net again,
# globally afresh and then in detail, once any round has changed a net.
# Routing only the changed nets in detail, around the wires that stay, did
# not serve (run 18). The router read a kept wire at a macro pin as a
# non-orthogonal step at the pin edge and stopped (DRT-1010 on 28 nets, as in
# run 09), and with those nets and the ports routed again as well its first
# pass still reached 154,036 violations by 30% of the die. With every net
# unwired but the route stage's guides kept, the detailed route stood at 745
# violations after 13 passes.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
set reroute [expr {$stage eq "route" && $route ne "none" && ([dict size $touched] || $unrouted)}]
if {$reroute} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO $stage $mode: [dict size $touched] nets to route, $unwired of them unwired here, $unrouted unrouted before"
# On global routes read back from a database, the incremental route can stop
# on a plain two-pin net (GRT-0183, heap underflow in the 3D maze route, run
# 20). The block is then routed globally afresh.
set incremental 1
if {$stage eq "route" && $route ne "fresh"} {
  set incremental [expr {![catch {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${stage}_$mode.rpt
  } message]}]
}
if {!$incremental} {
  utl::warn FLW 940 "Incremental global route stopped ($message), routing afresh."
}

# The fresh route takes the route stage's layer adjustments. On run 17's
# placement it cleared its overflow at the weight table by detours of up to
# 4.5 times a net's length (run 18), which the repairs ahead of detailed
# routing now leave no reason to reroute for.
# The rounds after the functional one cannot route only what they change:
# the router read kept wires that end on a macro pin or a port as
# non-orthogonal steps (DRT-1010), and with those nets unwired as well its
# first pass reached 547,302 violations (run 24d's trials, as in run 18).
if {$reroute || !$incremental} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${stage}_${mode}_full.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
}
global_connect

# ROUTE
# The clock, capture and shift rounds only prepare, and the functional round
# routes what all four left unwired. The trim round and the capture round
# after it prepare too, and the last shift round routes every net again.
# Fill goes in last, so that antenna diodes can still be placed.
if {$reroute} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set rounds [expr {$::env(SKIP_ANTENNA_REPAIR_POST_DRT) ? 0 : $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)}]
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
}
if {$stage eq "route" && $route ne "none"} {
  source $::env(FLOW_SCRIPTS)/fill.tcl
  global_connect
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
