source $::env(FLOW_SCRIPTS)/clock_report.tcl

# CLOCK NETS AT THE CHANNEL MOUTHS
set ::mouth_clock_nets 1
source $::env(FLOW_SCRIPTS)/channel_mouths.tcl
set ::mouth_clock_nets 0

# TREE AS BUILT
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_groups_tree.txt

# BALANCE
source $::env(FLOW_SCRIPTS)/cts_balance.tcl

# REPAIR
# The port budgets follow the mean arrival, which the balance moved. Each
# enable drives every copy of its clock gate, so slew and fanout are
# repaired ahead of timing.
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# REBUFFER CHAINS
# The setup repair strings rebuffer cells one behind another on the fan-out
# of high-fanout registers, each shielding the loads that are left. In run 10
# it left 103 such links, a side path of 30 sg13g2_buf_1 from u_regs.weight[3]
# into the interpolator, and once legalized the chains read -0.607 ns on this
# database. Without the links it read -0.056 ns, and sizing alone met setup.
# So every rebuffer cell driven by another one is removed, keeping the first
# of each chain, and setup is repaired again without new buffers.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
# Where the chains carry the critical paths themselves, sizing alone cannot
# make up for them (run 12, with the datapath displaced: -1.558 ns before,
# -3.465 ns after), so setup is then repaired again with buffers where the
# removal lost slack. Run 15 repaired again with buffers whenever a miss was
# left, and that repair strung 32 sg13g2_buf_1 (3.6 ns) into the worst path
# from the transport registers into the interpolator, so it is not repeated.
set before [sta::worst_slack_cmd max]
puts "Chained rebuffer cells removed: [llength $chained]"
# remove_buffers with no names removes every buffer, the clock tree's too.
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
  if {[sta::worst_slack_cmd max] < $before} {
    repair_timing_helper -setup
  }
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_groups.txt
