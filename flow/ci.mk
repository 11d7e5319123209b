# Continuous integration and the checks it runs

CI_DIR := build/ci
CI_SIGNOFF_JOBS := 4

# The top's mutants take longest, so that lane gets the most jobs.
SLICE_BENCH_JOBS := 3
TOP_BENCH_JOBS := 5

# Lanes run side by side, each step of a lane after the one before. The
# benches and mutants take longest and need nothing that the flow builds.
CI_LANES := "bench-slice" "bench-top" \
  "tests lock bank-gates slice-flow floorplan-faults spares equiv equiv-fault top-synth early-slice early-top"
CI_STEPS := $(subst ",,$(CI_LANES))

.PHONY: ci ci-tests ci-lock ci-bank-gates ci-bench-slice ci-bench-top ci-slice-flow ci-floorplan-faults ci-spares \
  ci-equiv ci-equiv-fault ci-top-synth ci-early-slice ci-early-top equiv-run equiv-fault-run

# Every step runs, whatever failed before it, and counts once. A step's log
# is printed whole when it ends, so that lanes do not mix their lines.
ci: SHELL := /bin/bash
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.verdict; begin=$$(date +%s); \
	run_lane() { \
	  for step in $$1; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory THREADS=4 LAYOUT_THREADS=4 ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	      verdict=pass; \
	    else \
	      verdict=FAIL; \
	    fi; \
	    { echo "ci: $$step"; cat $(CI_DIR)/$$step.log; \
	      echo "ci: $$step $$verdict in $$(($$(date +%s) - start)) s" | tee $(CI_DIR)/$$step.verdict; }; \
	  done; \
	}; \
	for lane in $(CI_LANES); do run_lane "$$lane" & done; wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.verdict ]; then cat $(CI_DIR)/$$step.verdict; else echo "ci: $$step did not end"; fi; \
	  if grep -q " pass in " $(CI_DIR)/$$step.verdict 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: all steps in $$(($$(date +%s) - begin)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Model and case tests
ci-tests:
	python3 -m pytest -q tests

# Locked limits, sources and benches
ci-lock:
	signoff lock

# Bank clock gates and stale reads, four-state on the RTL
ci-bank-gates:
	$(MAKE) -f flow/netsim.mk bank-gates bank-gate-faults BANK_GATE_RUN=$(CI_DIR)/bank_gates

ci-bench-slice:
	signoff run signoff/acl_slice.toml --only lock,design,bench,coverage,mutants -j $(SLICE_BENCH_JOBS) --out $(CI_DIR)/bench_slice

ci-bench-top:
	signoff run signoff/acl_top.toml --only lock,design,bench,coverage,mutants -j $(TOP_BENCH_JOBS) --out $(CI_DIR)/bench_top

# Slice through placement, with its own checks of constraints, macros,
# supplies, floorplan and scan
ci-slice-flow:
	$(MAKE) slice-place slice-check

# The floorplan check must catch every fault laid onto the placed slice.
FLOORPLAN_FAULTS := bank.orientation keep-outs pins scan.chains
ci-floorplan-faults:
	rm -rf $(CI_DIR)/floorplan_faults
	mkdir -p $(CI_DIR)/floorplan_faults
	if CHECK_FAULTS=tests/cases/floorplan_faults.tcl $(MAKE) -f flow/flow.mk LEVEL=acl_slice \
	  REPORTS_DIR=$(CI_DIR)/floorplan_faults run SCRIPT=flow/check_floorplan.tcl; then \
	  echo "the floorplan check passed a slice with faults"; exit 1; \
	fi
	for item in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$item " $(CI_DIR)/floorplan_faults/check_floorplan.failed.txt \
	    || { echo "the floorplan check missed: $$item"; exit 1; }; \
	done

# The placed slice keeps every spare as its floorplan put it, and the spare
# check fails on a slice with faults.
ci-spares:
	$(MAKE) --no-print-directory -f flow/checks.mk CHECK_SETTINGS=1 SPARE_STAGE=4_place \
	  REPORTS=$(CI_DIR)/spares spares-acl_slice spares-faults

# Placed slice netlist against the RTL, and a netlist with one gate changed,
# which must be found unequal (exit 1) and not merely left undecided
ci-equiv:
	$(MAKE) -f flow/flow.mk -f flow/ci.mk LEVEL=acl_slice equiv-run

ci-equiv-fault:
	$(MAKE) -f flow/flow.mk -f flow/ci.mk LEVEL=acl_slice equiv-fault-run

equiv-run: $(OUTPUT_DIR)/4_place.odb
	tools/equiv.sh $< $(CI_DIR)/equiv

equiv-fault-run: $(OUTPUT_DIR)/4_place.odb
	status=0; tools/equiv.sh $< $(CI_DIR)/equiv_fault tests/cases/equiv_mutant.tcl || status=$$?; \
	echo "exit $$status with one gate changed"; test $$status -eq 1

# Top synthesis on the placed slice's views, since CI routes no slice
TOP_VIEWS := build/topflow/abstract
ci-top-synth:
	$(MAKE) slice-place
	$(MAKE) -f flow/top.mk SLICE_VIEWS_DIR=$(TOP_VIEWS) slice-abstract synth

# Early sign-off of both levels
ci-early-slice:
	$(MAKE) slice-place
	signoff run signoff/acl_slice.toml --early build/acl_slice/4_place.def -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early_slice

ci-early-top: ci-top-synth
	signoff run signoff/acl_top.toml --early build/acl_top/1_synth.v -D slice_views=$(TOP_VIEWS) \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early_top
