# continuous integration: each step is a make target, and every step runs even after a failure
CI_JOBS ?= 8

.PHONY: ci signoff-function-slice signoff-function-top early-slice early-top check-floorplan-slice-gp

CI_STEPS = signoff-function-top signoff-function-slice latency-probe xcheck \
  ci-flow equiv-slice slice-gp-def check-floorplan-slice-gp early-slice synth-top early-top slvt-share-fault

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
	signoff run signoff/fsc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_top_function

signoff-function-slice:
	signoff run signoff/fsc_slice.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/ci_slice_function

# constraints and taps before routing
early-slice:
	signoff run signoff/fsc_slice.toml --early $(SLICE_GP_DEF) -j $(CI_JOBS) --out build/signoff/ci_slice_early

early-top:
	signoff run signoff/fsc_top.toml --early $(TOP_NETLIST) -j $(CI_JOBS) --out build/signoff/ci_top_early

check-floorplan-slice-gp:
	$(MAKE) --no-print-directory check-floorplan-slice SLICE_FLOORPLAN_DEF=$(SLICE_GP_DEF)
