HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PROJECT := $(abspath $(HANDOFF_SCRIPTS)/../..)

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
HANDOFF_CPUS ?= 0-7

# The run folder that make signoff filled, and the commit it was built from.
HANDOFF_BUILD ?= build
HANDOFF_COMMIT ?= $(shell git -C $(HANDOFF_PROJECT) rev-parse --short HEAD)
HANDOFF_DIR ?= build/handoff

HANDOFF_FINAL = $(HANDOFF_BUILD)/flow/results/ihp-sg13g2/vpc_slice/base
HANDOFF_SIGNOFF = $(HANDOFF_BUILD)/signoff/vpc_slice
HANDOFF_DATABASE = $(HANDOFF_FINAL)/6_final.odb
HANDOFF_LIMITS = $(HANDOFF_PROJECT)/signoff/vpc_slice.limits.toml

HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_SOURCES = $(HANDOFF_LOGS)/sources.txt
OPENROAD_HANDOFF = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1 -exit

HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_REPORT_CORNERS = slow fast

# CORNERS
handoff_cells_slow = slow_1p08V_125C
handoff_cells_typ = typ_1p20V_25C
handoff_cells_fast = fast_1p32V_m40C
handoff_macros_slow = slow_1p08V_125C
handoff_macros_typ = typ_1p20V_25C
handoff_macros_fast = fast_1p32V_m55C
handoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef

# The SRAM views are the flow's corrected copies, so flow.mk comes first.
ifeq ($(strip $(MACRO_LIBS)),)
$(error handoff.mk needs MACRO_LIBS, so flow/flow.mk must be included before it)
endif
handoff_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
  $(filter %_$(handoff_macros_$(1)).lib,$(MACRO_LIBS))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vpc_slice.gds vpc_slice.lef vpc_slice.v \
    vpc_slice_scan_chains.txt vpc_slice_scan_groups.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vpc_slice_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vpc_slice_$(mode)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vpc_slice_$(corner).spef)
HANDOFF_PORT_TABLES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),\
  $(HANDOFF_LOGS)/ports_$(mode)_$(corner).tsv))

.PHONY: handoff handoff-check handoff-sources

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)/README.txt
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_BUILD=$(HANDOFF_BUILD)

# SOURCES
# The database, GDS and SDCs must be those that sign-off judged. A change of
# any input remakes every view, even where the new files are older.
$(HANDOFF_SOURCES): handoff-sources
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/sources.py $(HANDOFF_BUILD) $(HANDOFF_PROJECT) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# LAYOUT AND NETLIST
$(HANDOFF_DIR)/vpc_slice.gds: $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS)/check_gds.py
	taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py $(HANDOFF_FINAL)/6_final.gds vpc_slice
	cp $(HANDOFF_FINAL)/6_final.gds $@

$(HANDOFF_DIR)/vpc_slice.v: $(HANDOFF_SOURCES)
	grep -q -E '^\s*module\s+vpc_slice\b' $(HANDOFF_FINAL)/6_final.v \
	  || { echo "FAIL $(HANDOFF_FINAL)/6_final.v holds no module vpc_slice"; exit 1; }
	grep -q -E '^\s*sg13g2_sdf' $(HANDOFF_FINAL)/6_final.v \
	  || { echo "FAIL $(HANDOFF_FINAL)/6_final.v holds no scan flop"; exit 1; }
	cp $(HANDOFF_FINAL)/6_final.v $@

# ABSTRACT
$(HANDOFF_DIR)/vpc_slice.lef: $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_LIMITS)
	DATABASE=$(HANDOFF_DATABASE) LIMITS=$(HANDOFF_LIMITS) OUTPUT=$@ $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/abstract.tcl \
	  > $(HANDOFF_LOGS)/vpc_slice_lef.log 2>&1 || { tail -n 25 $(HANDOFF_LOGS)/vpc_slice_lef.log; exit 1; }
	grep -E '^$@' $(HANDOFF_LOGS)/vpc_slice_lef.log

# TIMING VIEWS
# One openroad session for each mode and corner.
define handoff_timing_view
$(HANDOFF_DIR)/vpc_slice_$(1)_$(2).lib: $(HANDOFF_SOURCES) $(HANDOFF_PROJECT)/constraints/$(1).sdc $(call handoff_liberty,$(2)) \
    $(addprefix $(HANDOFF_SCRIPTS)/,timing_model.tcl parasitics.tcl)
	MODE=$(1) CORNER=$(2) DATABASE=$(HANDOFF_DATABASE) SPEF=$(call handoff_spef,$(2)) \
	  SDC=$(HANDOFF_PROJECT)/constraints/$(1).sdc LIBERTY_FILES="$(call handoff_liberty,$(2))" OUTPUT=$$@ \
	  $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/timing_model.tcl \
	  > $(HANDOFF_LOGS)/vpc_slice_$(1)_$(2).log 2>&1 || { tail -n 25 $(HANDOFF_LOGS)/vpc_slice_$(1)_$(2).log; exit 1; }
	grep -E '^$$@' $(HANDOFF_LOGS)/vpc_slice_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_view,$(mode),$(corner)))))

# PARASITICS
# The timing views have read and checked each SPEF before it is copied.
define handoff_parasitics
$(HANDOFF_DIR)/vpc_slice_$(1).spef: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vpc_slice_$(mode)_$(1).lib)
	cp $(call handoff_spef,$(1)) $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(corner))))

# CONSTRAINTS AND PORT SLACK
# The slow corner's session also writes the mode's SDC and compares it with
# the one that sign-off timed.
define handoff_constraints
$(HANDOFF_LOGS)/ports_$(1)_$(2).tsv: $(HANDOFF_SOURCES) $(HANDOFF_PROJECT)/constraints/$(1).sdc $(call handoff_liberty,$(2)) \
    $(addprefix $(HANDOFF_SCRIPTS)/,constraints.tcl parasitics.tcl)
	MODE=$(1) CORNER=$(2) DATABASE=$(HANDOFF_DATABASE) SPEF=$(call handoff_spef,$(2)) \
	  SDC=$(HANDOFF_PROJECT)/constraints/$(1).sdc LIBERTY_FILES="$(call handoff_liberty,$(2))" PORTS_OUTPUT=$$@ \
	  $(if $(filter slow,$(2)),SDC_OUTPUT=$(HANDOFF_DIR)/vpc_slice_$(1).sdc \
	    SIGNOFF_SDC=$(HANDOFF_SIGNOFF)/timing/$(1)/$(handoff_cells_slow)/effective.sdc) \
	  $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/constraints.tcl \
	  > $(HANDOFF_LOGS)/constraints_$(1)_$(2).log 2>&1 || { tail -n 25 $(HANDOFF_LOGS)/constraints_$(1)_$(2).log; exit 1; }
	grep -E '^$(HANDOFF_DIR)' $(HANDOFF_LOGS)/constraints_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),\
  $(eval $(call handoff_constraints,$(mode),$(corner)))))

$(HANDOFF_DIR)/vpc_slice_%.sdc: $(HANDOFF_LOGS)/ports_%_slow.tsv
	test -s $@

# SCAN CHAINS
$(HANDOFF_DIR)/vpc_slice_scan_chains.txt: $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS)/scan_chains.tcl \
    $(HANDOFF_PROJECT)/flow/scan_groups.tcl
	DATABASE=$(HANDOFF_DATABASE) FLOW_CHAINS=$(HANDOFF_FINAL)/scan_chains.txt CHAINS_OUTPUT=$@ \
	  GROUPS_OUTPUT=$(HANDOFF_DIR)/vpc_slice_scan_groups.txt $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/scan_chains.tcl \
	  > $(HANDOFF_LOGS)/scan_chains.log 2>&1 || { tail -n 25 $(HANDOFF_LOGS)/scan_chains.log; exit 1; }
	grep -E '^$(HANDOFF_DIR)' $(HANDOFF_LOGS)/scan_chains.log

$(HANDOFF_DIR)/vpc_slice_scan_groups.txt: $(HANDOFF_DIR)/vpc_slice_scan_chains.txt
	test -s $@

# REPORTS
# Collected again on every run, so that the index names the current commit.
$(HANDOFF_REPORTS)/README.txt: handoff-sources $(HANDOFF_SOURCES) $(HANDOFF_PORT_TABLES) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vpc_slice_$(mode).sdc)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/reports.py --build $(HANDOFF_BUILD) --commit $(HANDOFF_COMMIT) \
	  --handoff $(HANDOFF_DIR) --limits $(HANDOFF_LIMITS)

# CONSISTENCY
# The views must all be there, agree on the ports, and the SDCs must stand
# alone: a fresh session reads each without the project's procedures.
handoff-check:
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_views.py $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
	  SDC=$(HANDOFF_DIR)/vpc_slice_$$mode.sdc DATABASE=$(HANDOFF_DATABASE) LIBERTY_FILES="$(call handoff_liberty,slow)" \
	    $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/check_sdc.tcl > $(HANDOFF_LOGS)/check_sdc_$$mode.log 2>&1 \
	    || { tail -n 25 $(HANDOFF_LOGS)/check_sdc_$$mode.log; exit 1; }; \
	  ! grep -E 'WARNING|ERROR' $(HANDOFF_LOGS)/check_sdc_$$mode.log || { echo "FAIL vpc_slice_$$mode.sdc does not read cleanly alone"; exit 1; }; \
	  grep -E '^$(HANDOFF_DIR)' $(HANDOFF_LOGS)/check_sdc_$$mode.log; \
	done
