FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vpc_slice/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/vpc_slice/base

# Every stage runs on the same eight cores, whatever else the machine is doing.
ORFS = TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

RTL_FILES = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))
SETTINGS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/layer_rc.tcl $(addprefix $(FLOW_PROJECT)/constraints/,flow.sdc func.sdc)

# Units counted alone, one lane each
COUNTED_MODULES = vpc_interp vpc_cmac

.PHONY: synth floorplan place place-check cts route final scan-check

# SRAM VIEWS
MACRO_LIBS = $(addprefix $(FLOW_WORK)/macro_lib/,$(notdir $(wildcard \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_*.lib)))

$(FLOW_WORK)/macro_lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# SYNTHESIS
synth: $(FLOW_REPORTS)/synth_cells.txt

# ORFS does not see a change of config.mk, so synthesis starts afresh here.
$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) $(SETTINGS) $(MACRO_LIBS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) synth

# Each counted unit is synthesized alone with the same script, one lane's
# instance of it. make -j runs them beside the whole block.
COUNTED_NETLISTS = $(foreach module,$(COUNTED_MODULES),$(FLOW_WORK)/results/ihp-sg13g2/$(module)/lane/1_2_yosys.v)

$(FLOW_WORK)/results/ihp-sg13g2/%/lane/1_2_yosys.v: $(RTL_FILES) $(SETTINGS) $(MACRO_LIBS)
	rm -f $(FLOW_WORK)/results/ihp-sg13g2/$*/lane/1_*
	$(ORFS) DESIGN_NAME=$* FLOW_VARIANT=lane SYNTH_INSBUF=0 $@

$(FLOW_REPORTS)/synth_cells.txt: $(FLOW_RESULTS)/1_synth.odb $(COUNTED_NETLISTS) $(FLOW_DIR)/cell_counts.py
	python3 $(FLOW_DIR)/cell_counts.py $(FLOW_REPORTS)/synth_stat.txt \
	  $(foreach module,$(COUNTED_MODULES),$(FLOW_WORK)/reports/ihp-sg13g2/$(module)/lane/synth_stat.txt) \
	  > $@.part
	mv $@.part $@
	cat $@

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(SETTINGS) \
    $(addprefix $(FLOW_DIR)/,floorplan.tcl scan_swap.tcl pins.tcl make_tracks.tcl fastroute.tcl)
	$(ORFS) do-2_1_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(addprefix $(FLOW_DIR)/,rows.tcl clock_muxes.tcl)
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/check_grid.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan

# PLACEMENT
place: $(FLOW_REPORTS)/place_timing_func.txt $(FLOW_REPORTS)/place_timing_shift.txt $(FLOW_REPORTS)/3_place.png

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb \
    $(addprefix $(FLOW_DIR)/,scan_ports_hold.tcl channel_fences.tcl channel_fences_release.tcl channel_mouths.tcl)
	$(ORFS) do-place do-3_place.sdc

# The report script renames its output only when every check in it passed.
$(FLOW_REPORTS)/place_timing_%.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/report_place.tcl \
    $(FLOW_PROJECT)/constraints/%.sdc
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report_$* FLOW_MODE=$*
	test -f $@
	cat $@

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/layout_image.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/layout_image.tcl RUN_LOG_NAME_STEM=3_image \
	  IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen

place-check: $(FLOW_RESULTS)/3_place.odb
	CHECK_DATABASE=$< taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit \
	  $(FLOW_PROJECT)/scripts/flow_checks/check_floorplan.tcl

# STAGE REPORTS
# Timing in both modes with propagated clocks, on the tree, the global route
# and the final database.
define stage_report
$(FLOW_REPORTS)/$(1)_timing_%.txt: $(FLOW_RESULTS)/$(1).odb $(FLOW_DIR)/report_timing.tcl \
    $(FLOW_DIR)/clock_report.tcl $(FLOW_PROJECT)/constraints/%.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_report_$$* \
	  FLOW_MODE=$$* REPORT_STAGE=$(1)
endef
$(foreach stage,4_cts 5_1_grt 6_final,$(eval $(call stage_report,$(stage))))
stage_reports = $(foreach mode,func shift,$(FLOW_REPORTS)/$(1)_timing_$(mode).txt)

# CLOCK TREE
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl

cts: $(call stage_reports,4_cts) $(FLOW_REPORTS)/4_cts.png

# Hold is repaired once more after the tree's own repair, in a session for
# each mode's constraints: shift, then capture.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_PROJECT)/constraints/flow.sdc \
    $(addprefix $(FLOW_DIR)/,pre_cts.tcl scan_groups.tcl scan_stitch.tcl clock_gate_split.tcl \
      clock_report.tcl post_cts.tcl clock_trees.tcl cts_balance.tcl shift_hold.tcl port_buffers.tcl channel_mouths.tcl eco.tcl) \
    $(FLOW_PROJECT)/constraints/shift.sdc $(FLOW_PROJECT)/constraints/capture.sdc
	rm -f $@ $(FLOW_RESULTS)/4_2_shift_hold.odb
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $(FLOW_RESULTS)/4_2_shift_hold.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=4_3_capture_hold ECO_STAGE=place ECO_MODE=capture ECO_INPUT=4_2_shift_hold ECO_OUTPUT=4_cts
	test -f $@

# ROUTING
route: $(FLOW_RESULTS)/5_route.odb $(call stage_reports,5_1_grt)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(addprefix $(FLOW_DIR)/,fastroute.tcl global_route.tcl repair_func.tcl)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
final: $(FLOW_RESULTS)/6_final.gds $(call stage_reports,6_final) $(FLOW_REPORTS)/6_final.png

# The last fixes are an ECO on the routed database, in seven rounds: the
# trees' root delays, hold in capture, hold in shift, then setup and hold in
# func, with one detailed route for all four where any round changed the
# netlist. Three more rounds then trim the trees and repair setup, repair
# hold in capture and in shift on the new routes, and route every net again.
# Its result takes the place of the fill stage's database.

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb \
    $(addprefix $(FLOW_DIR)/,eco.tcl extract.tcl repair_func.tcl fill.tcl clock_trim.tcl clock_trees.tcl scan_groups.tcl \
      capture_moves.tcl drive_buffers.tcl clock_pins.tcl clock_branches.tcl) \
    $(FLOW_DIR)/supply_taps.tcl $(FLOW_PROJECT)/constraints/capture.sdc $(FLOW_PROJECT)/constraints/shift.sdc
	rm -f $(addprefix $(FLOW_RESULTS)/,5_4_eco_clock.odb 5_5_eco_capture.odb 5_6_eco_shift.odb 5_7_eco_func.odb \
	  5_8_eco_trim.odb 5_8_eco_capture.odb 6_1_fill.odb) $@
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_clock ECO_STAGE=route ECO_MODE=clock ECO_INPUT=5_route ECO_OUTPUT=5_4_eco_clock
	test -f $(FLOW_RESULTS)/5_4_eco_clock.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_capture ECO_STAGE=route ECO_MODE=capture ECO_INPUT=5_4_eco_clock ECO_OUTPUT=5_5_eco_capture
	test -f $(FLOW_RESULTS)/5_5_eco_capture.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_6_eco_shift ECO_STAGE=route ECO_MODE=shift ECO_INPUT=5_5_eco_capture ECO_OUTPUT=5_6_eco_shift
	test -f $(FLOW_RESULTS)/5_6_eco_shift.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_7_eco_func ECO_STAGE=route ECO_MODE=func ECO_INPUT=5_6_eco_shift ECO_OUTPUT=5_7_eco_func
	test -f $(FLOW_RESULTS)/5_7_eco_func.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_8_eco_trim ECO_STAGE=route ECO_MODE=trim ECO_INPUT=5_7_eco_func ECO_OUTPUT=5_8_eco_trim
	test -f $(FLOW_RESULTS)/5_8_eco_trim.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_8_eco_capture ECO_STAGE=route ECO_MODE=capture ECO_INPUT=5_8_eco_trim ECO_OUTPUT=5_8_eco_capture
	test -f $(FLOW_RESULTS)/5_8_eco_capture.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_9_eco_hold ECO_STAGE=route ECO_MODE=shift ECO_ROUTE=fresh ECO_INPUT=5_8_eco_capture ECO_OUTPUT=6_1_fill
	test -f $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -f $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds


# LAYOUT PICTURES
$(FLOW_REPORTS)/%.png: $(FLOW_RESULTS)/%.odb $(FLOW_DIR)/layout_image.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/layout_image.tcl RUN_LOG_NAME_STEM=$*_image \
	  IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen

# SCAN CHAINS
scan-check: $(FLOW_RESULTS)/6_final.odb
	CHECK_DATABASE=$< taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit \
	  $(FLOW_PROJECT)/scripts/scan/check_chains.tcl
