# LOAD
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# SHIFT HOLD
# The tree's own repair runs on the functional constraints. In shift the scan
# ports and the APB inputs meet group 3 late in the test controller's window,
# so hold is repaired once more on the shift constraints. Both modes' port
# budgets name a reference pin, which OpenSTA can't replace, so this runs in
# a session of its own.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]

# The symbol handshake inputs are left to the functional repair. Padded here,
# sym_valid lost 0.28 ns of its 2.9 ns functional budget at the input clock
# gate.
set_false_path -hold -from [get_ports {sym_valid sym_first}]

# The port buffers go in ahead of routing, so that the repairs on the global
# routes and the one detailed route see them. Inserted after detailed routing
# (runs 10 to 17) they took a reroute of the whole block.
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# CHANNEL MOUTHS AGAIN
# The chains were stitched by location and the repairs added buffers after the
# placement's mouth buffers, so chain links and repaired nets between two
# channels are taken through the mouths as well.
source $::env(FLOW_SCRIPTS)/channel_mouths.tcl
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
