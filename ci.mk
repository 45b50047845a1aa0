# continuous integration: each step is a make target, and every step runs even after a failure
CI_JOBS ?= 8

.PHONY: ci signoff-function-slice signoff-function-top early-slice early-top check-floorplan-slice-gp \
  designs-check early-slice-fast early-top-fast early-slice-netlist

CI_STEPS = signoff-function-top signoff-function-slice latency-probe xcheck \
  ci-flow equiv-slice slice-gp-def check-floorplan-slice-gp early-slice synth-top early-top slvt-share-fault \
  handoff-tables-fault designs-check early-slice-fast early-top-fast

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# function checks on the RTL, with mutants, and the top's line and branch coverage
signoff-function-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_top_function

signoff-function-slice:
	signoff run $(SLICE_CONFIG) --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/ci_slice_function

# constraints and taps before routing
early-slice:
	signoff run $(SLICE_CONFIG) --early $(SLICE_GP_DEF) -j $(CI_JOBS) --out build/signoff/ci_slice$(GRADE_SUFFIX)_early

early-top:
	signoff run $(TOP_CONFIG) --early $(TOP_NETLIST) -j $(CI_JOBS) --out build/signoff/ci_top$(GRADE_SUFFIX)_early

check-floorplan-slice-gp:
	$(MAKE) --no-print-directory check-floorplan-slice SLICE_FLOORPLAN_DEF=$(SLICE_GP_DEF)

# the fast grade's design files as scripts/grade_designs.py writes them
designs-check:
	python3 scripts/grade_designs.py fast --check

# the fast grade's constraints on its synthesized netlists
early-slice-fast:
	$(MAKE) --no-print-directory GRADE=fast synth-slice early-slice-netlist

early-top-fast:
	$(MAKE) --no-print-directory GRADE=fast synth-top early-top

early-slice-netlist:
	signoff run $(SLICE_CONFIG) --early $(SLICE_NETLIST) -j $(CI_JOBS) --out build/signoff/ci_slice$(GRADE_SUFFIX)_early
