source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
# The stock stage stops when overflow is left, and its incremental steps fail
# on it as well (GRT-0116), which leaves no database to read the congestion
# from. Here the route always ends with a database and its congestion report,
# and the overflow is judged from the report.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
set repair_report $::env(REPORTS_DIR)/congestion_repair.rpt
file delete -force $congestion_report $repair_report
pin_access
global_route -congestion_report_file $congestion_report -congestion_iterations 50 \
  -congestion_report_iter_step 10 -verbose -allow_congestion

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Design rules and functional hold are repaired here on the global routes,
# ahead of the one detailed route, and setup by sizing alone. Hold in capture
# and shift was repaired at the tree stage, each on its own constraints.
# On run 20's placement the repair with buffers inserted 293 of them around
# the weight table, where the routes are full, and after it the incremental
# route laid _01814_ (250 um between its two pins) along 3.9 mm of guides
# (-7.635 ns). A fresh route of the same placement read -2.855 ns, so the
# block is routed afresh after the repair.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set ::setup_repair_args -skip_buffering
source $::env(FLOW_SCRIPTS)/repair_func.tcl
set ::setup_repair_args {}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $repair_report -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
# Diodes go in here, ahead of detailed routing. Placed after it, on run 08,
# 699 diodes sent the router back over the whole design, which was still at
# 2,492 violations after four passes. The repair reroutes incrementally, which
# can fail where overflow is left, and the detailed-route stage then repairs
# what remains.
# With overflow left, the repair's incremental reroute after its first 337
# diodes had not ended after 30 minutes (run 15b, 55 overflows), so the
# diodes are then left to the detailed-route stage.
if {[file exists $repair_report] && [file size $repair_report] > 0} {
  utl::warn FLW 930 "Global route ends with overflow, see $repair_report."
  utl::warn FLW 932 "Antenna repair left to the detailed-route stage."
} elseif {[catch {repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)} message]} {
  utl::warn FLW 931 "Antenna repair after global route stopped: $message"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
