FORMAL_CPUS ?= 8-11
FORMAL_PROOFS = apb_request apb_held_error mbist_hold anchor_read_return

.PHONY: formal

# PROOFS OF SURVIVING MUTANTS
# Each proof also runs tasks on deliberately non-equivalent mutants, which must
# fail. sby exits non-zero when a task ends otherwise than its expectation,
# including a time-out or an undecided engine.
formal:
	mkdir -p build/formal
	python3 formal/mutants.py build/formal/mutants
	status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  (cd formal && taskset -c $(FORMAL_CPUS) sby -f --prefix ../build/formal/$$proof $$proof.sby) \
	    > build/formal/$$proof.log 2>&1 || { echo "FAILED: $$proof"; status=1; }; \
	  grep -E "\] DONE \(" build/formal/$$proof.log; \
	done; \
	exit $$status
