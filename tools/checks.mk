# four-state check of the control outputs after reset, on the simulator
XCHECK_DIR = build/xcheck
ICG_MODEL  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(POPPY) sim --top fsc_xcheck_tb --seed 1 tests/xcheck/fsc_xcheck_tb.sv $(XCHECK_RTL) \
	  sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v $(ICG_MODEL) \
	  > $(XCHECK_DIR)/run.log 2>&1 || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	grep '^XCHECK' $(XCHECK_DIR)/run.log

# the DEF of a flow stage, for the checks that OpenROAD and sign-off read
SLICE_GP_DEF = $(SLICE_OUT)/global_placed.def

.PHONY: slice-gp-def
slice-gp-def:
	mkdir -p $(SLICE_OUT)
	FSC_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb FSC_DEF=$(SLICE_GP_DEF) \
	  $(LAYPNR) -exit -no_init scripts/write_def.tcl > $(SLICE_OUT)/write_def.log 2>&1 \
	  || { tail -20 $(SLICE_OUT)/write_def.log; exit 1; }
