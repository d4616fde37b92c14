export DESIGN_NAME = vpc_slice
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# LIBRARIES
ANCHOR_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
SYMBOL_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist
MACROS = $(ANCHOR_MACRO) $(SYMBOL_MACRO)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# The kit's SRAM views state max_capacitance in farads (6.4e-14) in a library
# whose unit is the picofarad, a limit that no load meets and that stops the
# resizer (RSZ-0169). The flow reads copies made by flow.mk that give it as
# 0.064 pF, the last load index of their own tables.
export MACRO_LIB_DIR = $(WORK_HOME)/macro_lib
SLOW_MACRO_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
FAST_MACRO_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FAST_MACRO_LIBS)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
# The flow reads both modes' needs from one file. ABC is given the core clock
# period directly, because that file only sources the one that states it.
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export ABC_AREA = 1

# FLOORPLAN
# The outline was fixed at RTL freeze, from run 09's cells at 52% and 2:1,
# and the supply taps stand on its straps, so the die and core are given as
# numbers. The margins are whole sites across and whole rows up.
export DIE_AREA = 0 0 2552.64 1288.98
export CORE_AREA = 10.08 11.34 2542.56 1277.64
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/clock_muxes.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The routability mode never reached its target here (a quarter of its tiles
# stayed over) and added two minutes, and a trial global route of its
# placement overflowed as much as one without it.
# The cells fill about 45% of the free core. At a density of 0.50 the placer
# spread them evenly over it, and the interpolator's bank 0 multipliers lay
# up to 400 um west of their registers, in the band above the west anchor
# column. With 0.68 the datapath stays in the centre column. On the placed
# database with ideal clocks, setup read -1.712 ns at 0.50, -0.833 ns at 0.60
# and -1.090 ns at 0.68, and on global routes -2.179, -1.597 and -1.492 ns
# (TNS -133.3, -88.3 and -82.2 ns), none with overflow.
# With the fitted wire parasitics the repairs after placement and the tree
# add more cells at the weight table, and at 0.68 the global route then
# ended with 91 overflowing GCells there and -7.452 ns (run 21). At 0.62 it
# ended with none and -1.721 ns before its repair (run 22).
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.62

# Each macro channel is fenced for global placement and holds its own bank's
# or symbol pair's logic only, and the rest of the logic is kept out of the
# channels. The fences come off before the placement is repaired, and once
# the cells are legal every net that joins a channel to anywhere else is
# buffered at the channel's mouth.
# The timing-driven mode stopped with RSZ-2008 (wire step options empty) on
# port buffers of scan_clk[2] and pt_in[99] while the fences held the wrong
# address registers, and runs again since the fences are found by connection.
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/channel_fences.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_ports_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/channel_fences_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/channel_mouths.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The chains are stitched and the clock gates split on the placed database,
# just before the tree is built. Timing is repaired in the hook after the
# tree, once the port budgets have been set again from the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05

# On run 13c's routed database the worst path read -0.978 ns on placement
# parasitics and -1.437 ns on the global routes (TNS -14.3 against -80.4),
# and sign-off read -1.897 ns, so setup is repaired after the tree with a
# margin.
export SETUP_SLACK_MARGIN = 0.4

# The repairs estimate wires from placement, and sign-off's extraction of
# run 10 found 44 slew and 22 capacitance misses on nets that they had
# passed, at the SRAM pins and on long nets, so design rules are repaired
# with a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
# The layer adjustments of fastroute.tcl are set at the floorplan and kept in
# the database. Setup reads worse on global-route parasitics than after
# extraction, and repair there is slow, so timing is repaired after the tree
# only.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing stops after 24 passes. On run 05 the violations fell to
# 1,818 by the eighth and then hardly moved, and each pass took minutes.
export DETAILED_ROUTE_END_ITERATION = 24

# Fill goes in after detailed routing, because the antenna repair that
# follows it must place diodes, and with the rows already filled every diode
# failed to legalize (DPL-0034, 698 instances in run 08). The kit's decap
# cells can break M1.b, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL
# The supply enters at five taps a rail from the chip's TopMetal2 grid, and
# the block's supply pins are drawn there alone, on the TopMetal1 straps.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/supply_taps.tcl
