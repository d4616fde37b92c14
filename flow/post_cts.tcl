source $::env(FLOW_SCRIPTS)/scan_groups.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl

# TREE AS BUILT
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_groups_tree.txt

# ROOT DELAYS
# The four group means must agree within 0.1 ns in shift, and the APB tree,
# whose 88 flops shift with group 3, must match group 3. Buffers are added
# between each mux and its tree until the slow-corner means agree. Buffers
# rather than delay cells keep the trees alike at the fast corner too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::root_buffers 0

proc delay_root {mux count} {
  set cell [[ord::get_db_block] findInst u_clock_mux_$mux.u_cell]
  set box [$cell getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 10.0}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[[$cell findITerm X] getNet] getName] \
      -location $location -buffer_name clock_root_delay_[incr ::root_buffers]
  }
  estimate_parasitics -placement
}

set before [group_means slow]
delay_root apb 1
set buffer_delay [expr {[dict get [group_means slow] apb] - [dict get $before apb]}]

set latest [tcl::mathfunc::max {*}[lmap mux {g0 g1 g2 g3} { dict get $before $mux }]]
foreach mux {g0 g1 g2 g3} {
  set count [expr {round(($latest - [dict get $before $mux]) / $buffer_delay)}]
  if {$count > 0} {
    delay_root $mux $count
  }
}

# A buffer's delay depends on what it drives, so the APB chain goes in at
# four fifths of its estimate first and is finished from a new measurement.
foreach share {0.8 1.0} {
  set means [group_means slow]
  set count [expr {round($share * ([dict get $means g3] - [dict get $means apb]) / $buffer_delay)}]
  if {$count <= 0} {
    break
  }
  delay_root apb $count
  set buffer_delay [expr {([dict get [group_means slow] apb] - [dict get $means apb]) / $count}]
}
puts [format "Root delays: %d buffers of %.3f ns at the slow corner" $::root_buffers $buffer_delay]

# REPAIR
# The port budgets follow the mean arrival, which the root delays moved. Each
# enable now drives every copy of its clock gate, so slew and fanout are
# repaired ahead of timing.
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_groups.txt
