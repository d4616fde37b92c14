include flow/flow.mk
include scripts/scan/shift_sim.mk
include scripts/bist/bist_netlist.mk
include scripts/sta/sta.mk
include scripts/power/power.mk
include scripts/layout/layout.mk
include scripts/handoff/handoff.mk
include formal/formal.mk

CONFIG = signoff/vpc_slice.toml
SIGNOFF = signoff run $(CONFIG)

.PHONY: check-model bench mutants early fourstate signoff clean

# MODEL
check-model:
	python3 model/test_vpc_model.py
	python3 model/gen_golden.py --check

# BENCH AND MUTANTS
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# FOUR-STATE RESET CHECK
fourstate:
	scripts/fourstate/run.sh

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) --early $< --out build/signoff/early

# SIGN-OFF
# The command runs on the final database first, and its extracted parasitics
# feed the timing checks after it. Every check runs, and the target fails at
# the end if any of them failed.
OWN_CHECKS = scan-check scan-shift bist-netlist stagger scan-enable capture-hold shift-ir \
  fourstate floorplan-final topmetal2 power-average

signoff: final
	status=0; \
	$(SIGNOFF) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: make $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/sta build/netlist_sims build/power_checks build/handoff
