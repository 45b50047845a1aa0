GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow

# synthesis, one rule per level
define gatesyn_run
	mkdir -p $(dir $(1))
	FSC_SYNTH_MARGIN=$(SYNTH_MARGIN) $(GATESYN) tools/synth.tcl top $(2) rtl "$(3)" sdc $(4) sdc_dirs "$(SDC_DIRS)" \
	  dont_use "$(DONT_USE)" effort $(SYNTH_EFFORT) threads $(THREADS) netlist $(1) reports $(dir $(1))reports \
	  stages $(dir $(1))stages $(5) > $(dir $(1))synth.log 2>&1 \
	  || { tail -20 $(dir $(1))synth.log; exit 1; }
	cat $(dir $(1))reports/flavours.txt
	grep -h 'FLOW-040' $(dir $(1))synth.log || true
endef

# a record of the inputs that timestamps miss, such as another SDC or RTL list, rewritten only when it changes
define inputs_record
	mkdir -p $(dir $(1))
	echo '$(2)' > $(1).new
	cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

.PHONY: FORCE
FORCE:

SHARED_SDC = $(wildcard constraints/*.sdc)

$(dir $(SLICE_NETLIST))inputs.txt: FORCE
	$(call inputs_record,$@,$(SLICE_RTL) $(SLICE_SDC) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_MARGIN))

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) $(SHARED_SDC) tools/synth.tcl $(dir $(SLICE_NETLIST))inputs.txt
	$(call gatesyn_run,$@,fsc_slice,$(SLICE_RTL),$(SLICE_SDC),)

# the slice is a macro with its views once they exist, else a black box of its RTL ports
TOP_SLICE_VIEWS = $(if $(wildcard $(SLICE_SS_LIB)),macro_libs $(SLICE_SS_LIB) macro_lefs $(SLICE_LEF),blackbox fsc_slice)

$(dir $(TOP_NETLIST))inputs.txt: FORCE
	$(call inputs_record,$@,$(TOP_RTL) $(TOP_SDC) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_MARGIN) $(TOP_SLICE_VIEWS))

$(TOP_NETLIST): $(TOP_RTL) $(SLICE_PORTS_RTL) $(TOP_SDC) $(SHARED_SDC) tools/synth.tcl $(wildcard $(SLICE_SS_LIB)) \
    $(dir $(TOP_NETLIST))inputs.txt
	$(call gatesyn_run,$@,fsc_top,$(TOP_RTL) $(SLICE_PORTS_RTL),$(TOP_SDC),$(TOP_SLICE_VIEWS))

# the stock flow on laypnr, fed with the netlist above
SLICE_WORK    = $(abspath $(SLICE_FLOW))
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fsc_slice/base
SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/fsc_slice/base
SLICE_CHECK_STAGE ?= 3_3_place_gp

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) FSC_ROOT=$(CURDIR) \
  FSC_NETLIST=$(abspath $(SLICE_NETLIST)) FSC_SDC=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# copied by content, so that another netlist or SDC of the same age still counts as new
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# a changed input, by content, removes the stage that reads it, so that make redoes it and what follows.
# the netlist and SDC are among them, since -o keeps make from looking at their age.
SLICE_STAGE_INPUTS = \
  1_synth:$(SLICE_RESULTS)/1_2_yosys.v \
  1_synth:$(SLICE_RESULTS)/1_2_yosys.sdc \
  $(foreach sdc,$(SHARED_SDC),1_synth:$(sdc)) \
  2_1_floorplan:flow/slice/config.mk \
  2_1_floorplan:flow/slice/floorplan.tcl \
  2_1_floorplan:flow/common/scan_swap.tcl \
  2_4_floorplan_pdn:flow/slice/pdn.tcl \
  2_4_floorplan_pdn:flow/slice/pins.tcl \
  3_3_place_gp:flow/common/scan_stitch.tcl \
  4_1_cts:flow/common/post_cts.tcl

SLICE_SYNTH_RESULTS = $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-stale
slice-stale: $(SLICE_SYNTH_RESULTS)
	@scripts/stale_stages.sh $(SLICE_RESULTS) $(SLICE_STAGE_INPUTS)

.PHONY: slice-global-place slice-place
slice-global-place: slice-stale
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-stale
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_place.odb
	rm -f $(SLICE_RESULTS)/3_place.odb.def
	$(SLICE_ORFS) 3_place.odb.def
	mkdir -p $(SLICE_OUT)
	cp $(SLICE_RESULTS)/3_place.odb.def $(SLICE_OUT)/placed.def

.PHONY: slice-check-placed
slice-check-placed:
	FSC_ODB=$(SLICE_RESULTS)/$(SLICE_CHECK_STAGE).odb FSC_SDC=$(abspath $(SLICE_SDC)) FSC_ROOT=$(CURDIR) \
	  FSC_LOGS=$(SLICE_LOGS) FSC_SYNTH_LOG=$(abspath $(dir $(SLICE_NETLIST))synth.log) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_init tools/check_placed.tcl > $(SLICE_WORK)/check_placed.log 2>&1 \
	  || { grep -v '^read ' $(SLICE_WORK)/check_placed.log; exit 1; }
	grep 'check_placed:' $(SLICE_WORK)/check_placed.log

# equivalence with the RTL
include tools/equiv.mk
include tools/mutants.mk

# the slice after placement
include tools/slice.mk
