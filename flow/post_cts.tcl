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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups $::env(REPORTS_DIR)/4_clock_groups.txt
