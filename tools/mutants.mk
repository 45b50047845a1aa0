# the testbench runs of a mutated copy in four states, where at least one must fail
FOUR_STATE_RUNS ?= test=axi_stall,seed=6 test=readout,seed=12
FOUR_STATE_WORK  = build/mutants/$*/four_state

mutant-four-state-%:
	python3 scripts/mutants.py $* --out build/mutants/$*
	mkdir -p $(FOUR_STATE_WORK)
	sed -e 's|^rtl/|build/mutants/$*/rtl/|' tb/files.f > $(FOUR_STATE_WORK)/files.f
	failed=0; for run in $(FOUR_STATE_RUNS); do \
	  test=$${run%%,*}; seed=$${run##*seed=}; log=$(FOUR_STATE_WORK)/$${test#test=}.log; \
	  $(POPPY) sim -f $(FOUR_STATE_WORK)/files.f -v $(ICG_MODEL) --top fsc_tb --seed 1 --threads 2 --build-threads 2 \
	    +$$test +seed=$$seed +period_ns=0.943 > $$log 2>&1; code=$$?; \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log; then echo "PASS $$run"; \
	  else echo "FAIL $$run (exit $$code): $$(grep -m1 -E '^ERROR|watchdog' $$log)"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "mutant $* caught in four states"; else echo "mutant $* survives in four states"; exit 1; fi
