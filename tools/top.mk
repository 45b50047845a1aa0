# the top's stock flow on laypnr
TOP_FLOW      ?= $(BUILD)/top/flow
TOP_OUT       ?= $(BUILD)/top/out
TOP_VIEWS     ?= $(SLICE_OUT)
TOP_WORK       = $(abspath $(TOP_FLOW))
TOP_RESULTS    = $(TOP_WORK)/results/asap7/fsc_top/base
TOP_REPORTS    = $(TOP_WORK)/reports/asap7/fsc_top/base
TOP_LOGS       = $(TOP_WORK)/logs/asap7/fsc_top/base
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,fsc_slice.lef fsc_slice_SS.lib fsc_slice_FF.lib)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(LAYPNR) FSC_ROOT=$(CURDIR) \
  FSC_NETLIST=$(abspath $(TOP_NETLIST)) FSC_SDC=$(abspath $(TOP_FLOW_SDC)) \
  FSC_SLICE_VIEWS=$(abspath $(TOP_VIEWS)) \
  DONT_USE_CELLS='$(DONT_USE)' \
  PRE_RESIZE_TCL=$(abspath tools/top_long_nets.tcl) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_FLOW_SDC) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# as for the slice, a changed input, by content, removes the stage that reads it. the slice's LEF and
# Liberty count from the start, since the first stage takes the LEF into the database.
TOP_STAGE_INPUTS = \
  1_synth:$(TOP_RESULTS)/1_2_yosys.v \
  1_synth:$(TOP_RESULTS)/1_2_yosys.sdc \
  $(foreach sdc,$(SHARED_SDC),1_synth:$(sdc)) \
  1_synth:constraints/top/ports.sdc \
  1_synth:constraints/top/func.sdc \
  $(foreach view,$(TOP_VIEW_FILES),1_synth:$(view)) \
  2_1_floorplan:flow/top/config.mk \
  2_1_floorplan:flow/top/floorplan.tcl \
  2_1_floorplan:flow/top/pins.tcl \
  2_1_floorplan:flow/common/scan_swap.tcl \
  2_4_floorplan_pdn:flow/top/pdn.tcl \
  3_3_place_gp:flow/common/scan_stitch.tcl \
  3_3_place_gp:flow/top/global_place.tcl \
  3_3_place_gp:flow/top/repeaters.tcl \
  3_4_place_resized:tools/top_long_nets.tcl \
  3_4_place_resized:flow/top/repair_placed.tcl \
  3_4_place_resized:flow/top/fence_repairs.tcl \
  3_5_place_dp:flow/top/place_report.tcl \
  4_1_cts:flow/top/back_end.mk \
  4_1_cts:flow/top/clock_spine.tcl \
  4_1_cts:flow/top/clock_report.tcl \
  4_1_cts:flow/common/wire_rc.tcl \
  4_1_cts:flow/top/post_cts.tcl \
  5_1_grt:flow/top/route_strips.tcl \
  5_2_route:flow/common/route_gate.tcl \
  6_final:flow/top/final_report.tcl

TOP_SYNTH_RESULTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-stale
top-stale: $(TOP_SYNTH_RESULTS)
	@for view in $(TOP_VIEW_FILES); do \
	  [ -f $$view ] || { echo "missing slice view: $$view"; exit 1; }; \
	done
	@scripts/stale_stages.sh $(TOP_RESULTS) $(TOP_STAGE_INPUTS)

.PHONY: place-top top-place
place-top: synth-top
	$(MAKE) top-place

top-place: top-stale
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_RESULTS)/3_place.odb.def
	$(TOP_ORFS) 3_place.odb.def
	mkdir -p $(TOP_OUT)
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_OUT)/placed.def
	cp $(TOP_REPORTS)/3_areas.rpt $(TOP_OUT)/placed_areas.txt
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	FSC_LEFS="$$lefs" FSC_DEF=$(abspath $(TOP_OUT))/placed.def FSC_IMAGE=$(abspath $(TOP_OUT))/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }

# the top's cells by unit: the same synthesis with its units kept as modules, held cell by cell against
# the run's netlist
TOP_UNITS_DIR ?= $(BUILD)/top/units

.PHONY: top-units
top-units:
	mkdir -p $(TOP_UNITS_DIR)
	$(GATESYN) tools/synth.tcl top fsc_top rtl "$(TOP_RTL) $(SLICE_PORTS_RTL)" sdc $(TOP_SDC) sdc_dirs "$(SDC_DIRS)" \
	  dont_use "$(DONT_USE)" threads $(THREADS) netlist $(TOP_UNITS_DIR)/fsc_top.v reports $(TOP_UNITS_DIR)/reports \
	  $(TOP_SLICE_VIEWS) units 1 > $(TOP_UNITS_DIR)/synth.log 2>&1 || { tail -20 $(TOP_UNITS_DIR)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(TOP_UNITS_DIR)/fsc_top.v --top fsc_top --macro fsc_slice \
	  --same-as $(TOP_NETLIST) | tee $(TOP_UNITS_DIR)/units.txt

# the top after placement: clock tree, routing and GDS
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. the port budgets hold
# the registers on port paths to 30 ps of the mean arrival
TOP_ORFS += FSC_CTS_TOOL_ARGS='-max_skew 30'
# the stock tree step keeps the spine and trees that clock_spine.tcl built (laypnr's -keep_tree)
TOP_ORFS += FSC_CTS_KEEP_ARGS='-keep_tree'

.PHONY: route-top gds-top top-route top-gds
route-top: place-top
	$(MAKE) top-route

gds-top: route-top
	$(MAKE) top-gds

# the tree, global routing and detailed routing, each judged before the next starts
top-route: top-stale
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb
	grep -h -E 'FLW-099|CTS-0901|^clock ' $(TOP_LOGS)/4_1_cts.log
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	grep -h -E 'GRT-0096|GRT-0018|^worst slack|^tns' $(TOP_LOGS)/5_1_grt.log | tail -4
	$(TOP_ORFS) $(TOP_RESULTS)/5_route.odb
	grep -h -E 'FLW-0950|DRT-0199' $(TOP_LOGS)/5_2_route.log | tail -2

top-gds: top-stale
	$(TOP_ORFS) $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_OUT)
	for kind in def gds v; do \
	  cmp -s $(TOP_RESULTS)/6_final.$$kind $(TOP_OUT)/final.$$kind || cp $(TOP_RESULTS)/6_final.$$kind $(TOP_OUT)/final.$$kind; \
	done
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	FSC_LEFS="$$lefs" FSC_DEF=$(abspath $(TOP_OUT))/final.def FSC_IMAGE=$(abspath $(TOP_OUT))/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }

# the top's whole sign-off, one run on the machine at a time
SIGNOFF_TOP_OUT = build/signoff/fsc_top$(GRADE_SUFFIX)
.PHONY: signoff-top
signoff-top:
	@for minute in $$(seq 90); do \
	  pgrep -f 'from [s]ignoff.cli import' > /dev/null || break; \
	  [ $$minute = 1 ] && echo "signoff-top: waiting for another sign-off run to end"; \
	  sleep 60; \
	done; \
	if pgrep -f 'from [s]ignoff.cli import' > /dev/null; then echo "signoff-top: another run still going"; exit 1; fi
	mkdir -p $(dir $(SIGNOFF_TOP_OUT))
	signoff run $(TOP_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_TOP_OUT) > $(SIGNOFF_TOP_OUT).log 2>&1 \
	  || { tail -60 $(SIGNOFF_TOP_OUT).log; exit 1; }
	tail -20 $(SIGNOFF_TOP_OUT).log

# functional hold at FF on the flow's extraction of the routed top, in a session of that corner alone. it stands
# in for sign-off's hold at FF, whose extraction reads the spine's 0.16 um wire as a least-width wire
TOP_HOLD_FF_SPEF ?= $(TOP_ECO_RESULTS)/6_final.spef
TOP_HOLD_FF_LIST  = $(TOP_WORK)/hold_FF.txt

.PHONY: hold-ff-top
hold-ff-top:
	libs="$$($(TOP_ORFS) print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(abspath $(TOP_VIEWS))/fsc_slice_FF.lib"; \
	FSC_LIBS="$$libs" FSC_CORNER=FF FSC_ROOT=$(CURDIR) FSC_SDC=$(abspath constraints/top/func.sdc) \
	  FSC_ECO_IN=$(TOP_ECO_RESULTS)/6_final.odb FSC_ECO_SPEF=$(abspath $(TOP_HOLD_FF_SPEF)) FSC_ECO_HOLD_MARGIN=0 \
	  FSC_ECO_FUNC_HOLD_LIST=$(TOP_HOLD_FF_LIST) \
	  $(LAYPNR) -exit -no_init -threads 4 flow/top/eco_hold_corner.tcl > $(TOP_HOLD_FF_LIST:.txt=.log) 2>&1 \
	  || { tail -20 $(TOP_HOLD_FF_LIST:.txt=.log); echo "hold-ff-top: FAIL"; exit 1; }
	grep -h -E 'FLW-101[01]|FLW-1019' $(TOP_HOLD_FF_LIST:.txt=.log)
	@if [ -s $(TOP_HOLD_FF_LIST) ]; then echo "hold-ff-top: FAIL"; exit 1; fi; echo "hold-ff-top: PASS"

# utilization of the routed top and its share of SLVT cells
.PHONY: top-utilization
top-utilization:
	FSC_ODB=$(TOP_ECO_RESULTS)/6_final.odb $(LAYPNR) -exit -no_init scripts/utilization.tcl \
	  > $(TOP_WORK)/utilization.log 2>&1 || { tail -20 $(TOP_WORK)/utilization.log; exit 1; }
	grep '^utilization:' $(TOP_WORK)/utilization.log

# the last misses, mended on the routed database (flow/top/eco.tcl) and finished as the flow variant eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/fsc_top/eco
TOP_ECO_LOGS    = $(TOP_WORK)/logs/asap7/fsc_top/eco
TOP_ECO_ARGS    = FSC_ECO_IN=$(TOP_RESULTS)/6_final.odb FSC_ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
  FSC_ECO_HOLD_LIST=$(TOP_ECO_RESULTS)/hold.txt FSC_ECO_SHIFT_HOLD=$(TOP_ECO_RESULTS)/hold_buffers.txt \
  FSC_ECO_FUNC_HOLD_LIST=$(TOP_ECO_RESULTS)/hold_func.txt \
  FSC_ECO_HOLD_MARGIN=10 FSC_ECO_SETUP_MARGIN=5 FSC_ECO_TRIM_SLACK=0 \
  FSC_ECO_DELAY_CELL=BUFx2_ASAP7_75t_R FSC_ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb \
  FSC_ECO_DRC=$(TOP_WORK)/reports/asap7/fsc_top/eco/route_drc.rpt \
  FSC_ECO_REPAIR_ARGS='-skip_cell_moves -skip_remap'

.PHONY: top-eco
top-eco:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_WORK)/reports/asap7/fsc_top/eco
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/eco_hold.tcl) RUN_LOG_NAME_STEM=eco_hold $(TOP_ECO_ARGS) \
	  > $(TOP_ECO_LOGS)/eco_hold.log 2>&1 || { tail -20 $(TOP_ECO_LOGS)/eco_hold.log; exit 1; }
	grep -h 'FLW-101' $(TOP_ECO_LOGS)/eco_hold.log
	libs="$$($(TOP_ORFS) print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(abspath $(TOP_VIEWS))/fsc_slice_FF.lib"; \
	FSC_LIBS="$$libs" FSC_CORNER=FF FSC_ROOT=$(CURDIR) FSC_SDC=$(abspath constraints/top/func.sdc) \
	  $(TOP_ECO_ARGS) \
	  $(LAYPNR) -exit -no_init -threads 4 flow/top/eco_hold_corner.tcl > $(TOP_ECO_LOGS)/eco_hold_FF.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/eco_hold_FF.log; exit 1; }
	grep -h -E 'FLW-101[01]|FLW-1019' $(TOP_ECO_LOGS)/eco_hold_FF.log
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=eco $(TOP_ECO_ARGS) \
	  > $(TOP_ECO_LOGS)/eco.log 2>&1 || { tail -20 $(TOP_ECO_LOGS)/eco.log; exit 1; }
	grep -h -E 'FLW-101|^worst slack|DRT-0199' $(TOP_ECO_LOGS)/eco.log | tail -8
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	mkdir -p $(TOP_OUT)
	for kind in def gds v; do \
	  cmp -s $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_OUT)/final.$$kind || cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_OUT)/final.$$kind; \
	done
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	FSC_LEFS="$$lefs" FSC_DEF=$(abspath $(TOP_OUT))/final.def FSC_IMAGE=$(abspath $(TOP_OUT))/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }

# scan shift through all 36 chains of the routed top, each slice instance from the routed slice netlist,
# on poppy with the platform's RVT cell models. lengths and inversions come from the clean netlists,
# whichever top netlist is shifted
TOP_SCAN_DIR     = $(BUILD)/top/scan
TOP_SCAN_NETLIST ?= $(TOP_OUT)/final.v
TOP_SCAN_THREADS ?= 4

.PHONY: top-scan
top-scan:
	mkdir -p $(TOP_SCAN_DIR)
	python3 scripts/scan_chains.py $(TOP_OUT)/final.v --module fsc_top --chains 36 \
	  --block fsc_slice:4=$(SLICE_OUT)/final.v --include $(TOP_SCAN_DIR)/chains.svh
	python3 scripts/cell_flavours.py <(cat $(TOP_SCAN_NETLIST) $(SLICE_OUT)/final.v) $(SLICE_CELL_MODELS) \
	  --output $(TOP_SCAN_DIR)/flavours.v
	$(POPPY) sim -nospecify --top fsc_top_scan_tb --seed 1 --threads $(TOP_SCAN_THREADS) \
	  --build-threads $(TOP_SCAN_THREADS) -I$(TOP_SCAN_DIR) tests/scan/fsc_top_scan_tb.sv \
	  $(TOP_SCAN_NETLIST) $(SLICE_OUT)/final.v $(TOP_SCAN_DIR)/flavours.v $(SLICE_CELL_MODELS) \
	  sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v > $(TOP_SCAN_DIR)/run.log 2>&1 \
	  || { grep -E '^SCAN|^scan:|rror' $(TOP_SCAN_DIR)/run.log | head -60; exit 1; }
	grep -E '^SCAN|^scan:' $(TOP_SCAN_DIR)/run.log
	grep -qx 'SCAN PASS' $(TOP_SCAN_DIR)/run.log

# hold buffers of the routed top by interface path class and cause, from the inputs of port-skew-top. one
# session for each mode and corner, where flow is the layout's own SDC, and the functional one at FF last
# compares them all.
# laypnr's hold repair keeps slack in hand at ends that already meet HOLD_SLACK_MARGIN unless given
# -hold_missed_only. on a copy of T22's database after global routing with its 6,983 hold buffers taken out,
# it put 6,001 back at 10 ps, 1,692 of them on the up-chain stages, and 3,524 with that option, none there
HOLD_TRACE_DIR      ?= $(BUILD)/hold_trace
HOLD_TRACE_RUN      ?= fsc_top$(GRADE_SUFFIX)
HOLD_TRACE_MARGIN   ?= 10
HOLD_TRACE_THREADS  ?= 4
HOLD_TRACE_SESSIONS  = shift:SS flow:SS func:SS shift:FF flow:FF func:FF

.PHONY: hold-trace
hold-trace:
	mkdir -p $(HOLD_TRACE_DIR)
	@for corner in SS FF; do \
	  [ -f $(TOP_SIGNOFF_SPEF)/$$corner.spef ] && python3 scripts/signoff_current.py $(TOP_SIGNOFF_SPEF)/../report.json $(TOP_OUT)/final.def \
	    || { echo "hold-trace: no sign-off parasitics of the top's routed layout $(TOP_OUT)/final.def at $$corner"; exit 1; }; \
	done
	@for session in $(HOLD_TRACE_SESSIONS); do \
	  mode=$${session%%:*}; \
	  corner=$${session#*:}; \
	  list=$$([ $$corner = FF ] && echo BC_NLDM_LIB_FILES || echo WC_NLDM_LIB_FILES); \
	  libs="$$($(TOP_ORFS) print-$$list | sed 's/^[A-Z_]*: //') $(abspath $(SLICE_OUT))/fsc_slice_$$corner.lib"; \
	  compare=$$([ $$session = func:FF ] && echo "shift_FF flow_FF func_SS shift_SS flow_SS"); \
	  FSC_ROOT=$(CURDIR) FSC_MODE=$$mode FSC_CORNER=$$corner FSC_OUT=$(abspath $(HOLD_TRACE_DIR)) \
	    FSC_HOLD_MARGIN=$(HOLD_TRACE_MARGIN) FSC_RUN=$(HOLD_TRACE_RUN) FSC_COMPARE="$$compare" FSC_LIBS="$$libs" \
	    FSC_NETLIST=$(abspath $(TOP_OUT))/final.v FSC_SPEF=$(abspath $(TOP_SIGNOFF_SPEF))/$$corner.spef \
	    $(LAYPNR) -exit -no_init -threads $(HOLD_TRACE_THREADS) scripts/hold_trace.tcl \
	    > $(HOLD_TRACE_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { grep -E 'FAIL|Error' $(HOLD_TRACE_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep '^hold_trace:' $(HOLD_TRACE_DIR)/$${mode}_$$corner.log; \
	done
	sed -n '1,/^by group/p' $(HOLD_TRACE_DIR)/summary.txt
