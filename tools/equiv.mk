# eqcheck refuses a path through a link, so its folders lie under the real build folder
EQUIV_WORK    ?= $(or $(realpath build),$(CURDIR)/build)/equiv
EQUIV_THREADS ?= 4
EQUIV_JOB      = tools/equiv/fsc_slice.yaml
EQUIV_NLDM     = $(realpath $(FLOW_HOME)/platforms/asap7/lib/NLDM)
# the RTL instantiates the clock gate cell and the SRAM macros
EQUIV_REF_LIBS = $(EQUIV_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(EQUIV_NLDM)/fakeram_256x64.lib $(EQUIV_NLDM)/fakeram_256x128.lib

SLICE_EQUIV_ODB ?= $(SLICE_RESULTS)/$(SLICE_CHECK_STAGE).odb

# a new folder with the reference, a copy of the synthesis stages and the job.
# inputs go one folder below the one that eqcheck runs in, which it requires
define equiv_prepare
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top fsc_slice $(addprefix --lib ,$(EQUIV_REF_LIBS)) $(2) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(SLICE_RTL) > $(1)/ref.log 2>&1 \
	  || { cat $(1)/ref.log; exit 1; }
	cp -r $(dir $(SLICE_NETLIST))stages $(1)/in/stages
	sed -e 's|@NLDM@|$(EQUIV_NLDM)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
endef

# the placed netlist as written, and a copy without the scan outputs and taps
define equiv_placed_netlist
	FSC_ODB=$(SLICE_EQUIV_ODB) FSC_NETLIST=$(1)/fsc_slice.v FSC_CHECK_NETLIST=$(2) FSC_DROP_PORTS=scan_out \
	  $(LAYPNR) -exit -no_init scripts/write_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { cat $(1)/netlist.log; exit 1; }
	grep -h 'FLW-0982' $(1)/netlist.log
endef

# exit 2 (no answer, also when the budget runs out) fails as a difference does
define equiv_run
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit 1; }
	grep -h 'Verdict' $(1)/eqcheck.out
endef

.PHONY: equiv-slice equiv-slice-synth equiv-slice-fault

equiv-slice: $(SLICE_EQUIV_ODB)
	$(call equiv_prepare,$(EQUIV_WORK)/slice,--remove-port scan_out)
	$(call equiv_placed_netlist,$(EQUIV_WORK)/slice,$(EQUIV_WORK)/slice/in/net.v)
	$(call equiv_run,$(EQUIV_WORK)/slice)

equiv-slice-synth: $(SLICE_NETLIST)
	$(call equiv_prepare,$(EQUIV_WORK)/slice_synth,)
	cp $(SLICE_NETLIST) $(EQUIV_WORK)/slice_synth/in/net.v
	$(call equiv_run,$(EQUIV_WORK)/slice_synth)

# one gate of the placed netlist changed, which the check has to find with exit 1
equiv-slice-fault: $(SLICE_EQUIV_ODB)
	$(call equiv_prepare,$(EQUIV_WORK)/slice_fault,--remove-port scan_out)
	$(call equiv_placed_netlist,$(EQUIV_WORK)/slice_fault,$(EQUIV_WORK)/slice_fault/net_good.v)
	tests/faults/swap_gate.sh $(EQUIV_WORK)/slice_fault/net_good.v $(EQUIV_WORK)/slice_fault/in/net.v
	cd $(EQUIV_WORK)/slice_fault && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	grep -h 'Verdict' $(EQUIV_WORK)/slice_fault/eqcheck.out
	test "$$(cat $(EQUIV_WORK)/slice_fault/exit_code)" = 1
