HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PROJECT := $(abspath $(HANDOFF_SCRIPTS)/../..)

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
HANDOFF_CPUS ?= 0-7

# The routed design, and the parasitics that sign-off extracts from it. An
# empty SPEF name writes that corner's view on the placement estimate.
FINAL_DIR ?= build/flow/results/ihp-sg13g2/vpc_slice/base
HANDOFF_DIR ?= build/handoff
SPEF_SLOW ?= build/signoff/vpc_slice/parasitics/slow_1p08V_125C.spef
SPEF_TYP ?= build/signoff/vpc_slice/parasitics/typ_1p20V_25C.spef
SPEF_FAST ?= build/signoff/vpc_slice/parasitics/fast_1p32V_m40C.spef
HANDOFF_CORNERS ?= slow typ fast

HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SOURCES = $(HANDOFF_LOGS)/sources.txt
HANDOFF_DATABASE = $(FINAL_DIR)/6_final.odb
OPENROAD_HANDOFF = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1 -exit

# CORNERS
handoff_cells_slow = slow_1p08V_125C
handoff_cells_typ = typ_1p20V_25C
handoff_cells_fast = fast_1p32V_m40C
handoff_macros_slow = slow_1p08V_125C
handoff_macros_typ = typ_1p20V_25C
handoff_macros_fast = fast_1p32V_m55C
handoff_spef_slow = $(strip $(SPEF_SLOW))
handoff_spef_typ = $(strip $(SPEF_TYP))
handoff_spef_fast = $(strip $(SPEF_FAST))

# The SRAM views are the flow's corrected copies, so flow.mk comes first.
ifeq ($(strip $(MACRO_LIBS)),)
$(error handoff.mk needs MACRO_LIBS, so flow/flow.mk must be included before it)
endif
handoff_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
  $(filter %_$(handoff_macros_$(1)).lib,$(MACRO_LIBS))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vpc_slice.gds vpc_slice.lef vpc_slice.v \
  vpc_slice_func.sdc vpc_slice_shift.sdc scan_chains.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vpc_slice_$(corner).lib \
    $(if $(handoff_spef_$(corner)),$(HANDOFF_DIR)/vpc_slice_$(corner).spef))

.PHONY: handoff handoff-sources

handoff: $(HANDOFF_VIEWS)
	$(foreach corner,$(HANDOFF_CORNERS),$(if $(handoff_spef_$(corner)),,\
	  rm -f $(HANDOFF_DIR)/vpc_slice_$(corner).spef; \
	  echo "NOTE: no SPEF for $(corner), so vpc_slice_$(corner).lib rests on the placement estimate";))
	ls -l $(HANDOFF_VIEWS)

# A change of database or parasitics remakes every view, even where the new
# files are older than the views.
$(HANDOFF_SOURCES): handoff-sources
	mkdir -p $(HANDOFF_LOGS)
	echo "$(FINAL_DIR) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(handoff_spef_$(corner)))" > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# LAYOUT AND NETLIST
$(HANDOFF_DIR)/vpc_slice.gds: $(FINAL_DIR)/6_final.gds $(HANDOFF_SCRIPTS)/check_gds.py $(HANDOFF_SOURCES)
	taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py $< vpc_slice
	cp $< $@

$(HANDOFF_DIR)/vpc_slice.v: $(FINAL_DIR)/6_final.v $(HANDOFF_SOURCES)
	grep -q -E '^\s*module\s+vpc_slice\b' $< || { echo "FAIL $< holds no module vpc_slice"; exit 1; }
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/vpc_slice.lef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SOURCES)
	DATABASE=$< OUTPUT=$@ $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/abstract.tcl \
	  > $(HANDOFF_LOGS)/vpc_slice_lef.log 2>&1 || { tail -n 25 $(HANDOFF_LOGS)/vpc_slice_lef.log; exit 1; }
	grep -E '^(supply pin|$@)' $(HANDOFF_LOGS)/vpc_slice_lef.log

# TIMING VIEWS AND PARASITICS
# One openroad session a corner, in functional mode.
define handoff_corner
$(HANDOFF_DIR)/vpc_slice_$(1).lib: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/timing_model.tcl \
    $(HANDOFF_PROJECT)/constraints/func.sdc $(call handoff_liberty,$(1)) $(handoff_spef_$(1)) $(HANDOFF_SOURCES)
	CORNER=$(1) DATABASE=$$< SPEF="$(handoff_spef_$(1))" SDC=$(HANDOFF_PROJECT)/constraints/func.sdc \
	  LIBERTY_FILES="$(call handoff_liberty,$(1))" FLOW_HOME=$(FLOW_HOME) OUTPUT=$$@ \
	  $(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/timing_model.tcl \
	  > $(HANDOFF_LOGS)/vpc_slice_$(1).log 2>&1 || { tail -n 25 $(HANDOFF_LOGS)/vpc_slice_$(1).log; exit 1; }
	grep -E '^(NOTE|$(1) |$$@)' $(HANDOFF_LOGS)/vpc_slice_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# The view's session has read and checked the SPEF before it is copied.
define handoff_parasitics
$(HANDOFF_DIR)/vpc_slice_$(1).spef: $(handoff_spef_$(1)) $(HANDOFF_DIR)/vpc_slice_$(1).lib
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(if $(handoff_spef_$(corner)),$(eval $(call handoff_parasitics,$(corner)))))

# CONSTRAINTS AND SCAN CHAINS
$(HANDOFF_DIR)/vpc_slice_%.sdc: $(HANDOFF_PROJECT)/constraints/%.sdc $(HANDOFF_SOURCES)
	cp $< $@

# Sixteen chains, each line a chain, position, group and flop.
$(HANDOFF_DIR)/scan_chains.txt: $(FINAL_DIR)/scan_chains.txt $(HANDOFF_SOURCES)
	awk '/^#/ { next } NF != 4 { bad = 1 } !($$1 in seen) { seen[$$1] = 1; chains++ } END { exit bad || chains != 16 }' $< \
	  || { echo "FAIL $< does not list sixteen chains of chain, position, group and flop"; exit 1; }
	cp $< $@
