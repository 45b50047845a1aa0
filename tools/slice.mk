# the slice after placement: clock tree, routing, GDS and its views, on laypnr
SLICE_STAGE_INPUTS += \
  4_1_cts:flow/slice/pre_cts.tcl \
  4_1_cts:flow/common/clock_gates.tcl \
  4_1_cts:flow/common/macro_clocks.tcl \
  4_1_cts:flow/common/wire_rc.tcl \
  4_1_cts:flow/common/port_buffers.tcl \
  4_1_cts:tools/slice.mk \
  5_2_route:flow/common/route_gate.tcl \
  5_2_route:tools/routed_repair.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. the port budgets hold
# registers on port paths to 30 ps of the mean arrival, and the tree keeps its own reserve for routing
SLICE_ORFS += FSC_CTS_TOOL_ARGS='-max_skew 25'
# repairs on extracted wires after detailed routing, with laypnr's own command
SLICE_ORFS += POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl)

.PHONY: slice-route slice-gds slice-views
slice-route: slice-stale
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_2_route.odb
	grep -h -E 'CTS-0901|FLW-0942|^worst slack|^tns' $(SLICE_LOGS)/4_1_cts.log
	grep -h -E 'GRT-9038|GRT-9011' $(SLICE_LOGS)/5_1_grt.log | tail -2
	grep -h -E 'FLW-0950|DRT-0199' $(SLICE_LOGS)/5_2_route.log | tail -2
	grep -h 'DRT-0199' $(SLICE_LOGS)/5_2_route.log | tail -1 | grep 'violations = 0\.$$' > /dev/null \
	  || { grep -h -A2 'Violations left' $(SLICE_LOGS)/5_2_route.log; echo "slice-route: the router left violations"; exit 1; }

# the hand-off files are copied only when they change, since a sign-off run may be reading them
slice-gds: slice-stale
	$(SLICE_ORFS) $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SLICE_OUT)
	for stem in def gds v; do \
	  cmp -s $(SLICE_RESULTS)/6_final.$$stem $(SLICE_OUT)/final.$$stem || cp $(SLICE_RESULTS)/6_final.$$stem $(SLICE_OUT)/final.$$stem; \
	done
	[ $(SLICE_OUT)/final.png -nt $(SLICE_OUT)/final.def ] || { \
	lefs="$$($(SLICE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	FSC_LEFS="$$lefs" FSC_DEF=$(abspath $(SLICE_OUT))/final.def FSC_IMAGE=$(abspath $(SLICE_OUT))/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/slice/picture.tcl > $(SLICE_WORK)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_WORK)/picture.log; exit 1; }; }

# one corner a session, from the SDC without its driving cells (FSC_ABSTRACT)
SLICE_VIEW_CORNERS = SS:WC_NLDM_LIB_FILES TT:TC_NLDM_LIB_FILES FF:BC_NLDM_LIB_FILES
SLICE_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

slice-views:
	mkdir -p $(SLICE_OUT)
	@for pair in $(SLICE_VIEW_CORNERS); do \
	  corner=$${pair%%:*}; \
	  libs="$$($(SLICE_ORFS) print-$${pair#*:} | sed 's/^[A-Z_]*: //') $(SLICE_MACRO_LIBS)"; \
	  lef=$$([ $$corner = SS ] && echo $(abspath $(SLICE_LEF)) || true); \
	  echo "views: $$corner"; \
	  FSC_ABSTRACT=1 FSC_ROOT=$(CURDIR) FSC_SDC=$(abspath $(SLICE_SDC)) FSC_VIEW_LIBS="$$libs" \
	    FSC_VIEW_ODB=$(SLICE_RESULTS)/6_final.odb FSC_VIEW_LIB=$(abspath $(SLICE_OUT))/fsc_slice_$$corner.lib \
	    FSC_VIEW_LEF=$$lef FSC_VIEW_NAME=fsc_slice_$$corner FSC_VIEW_SPEF=$(SLICE_WORK)/views_$$corner.spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(LAYPNR) -exit -no_init flow/slice/views.tcl > $(SLICE_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_WORK)/views_$$corner.log; exit 1; }; \
	  grep -h 'FLW-096' $(SLICE_WORK)/views_$$corner.log || true; \
	done
	ls -l $(SLICE_OUT)/fsc_slice.lef $(SLICE_OUT)/fsc_slice_SS.lib $(SLICE_OUT)/fsc_slice_TT.lib $(SLICE_OUT)/fsc_slice_FF.lib

# utilization of the routed slice and its share of SLVT cells
.PHONY: slice-utilization
slice-utilization:
	FSC_ODB=$(SLICE_RESULTS)/6_final.odb $(LAYPNR) -exit -no_init scripts/utilization.tcl \
	  > $(SLICE_WORK)/utilization.log 2>&1 || { tail -20 $(SLICE_WORK)/utilization.log; exit 1; }
	grep '^utilization:' $(SLICE_WORK)/utilization.log

# scan shift through every chain of the routed netlist, on poppy with the platform's RVT cell models.
# the chains' lengths and inversions come from the routed netlist, whichever netlist is shifted
SLICE_SCAN_DIR     = $(BUILD)/slice/scan
SLICE_SCAN_NETLIST ?= $(SLICE_OUT)/final.v
SLICE_CELL_MODELS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: slice-scan
slice-scan:
	mkdir -p $(SLICE_SCAN_DIR)
	python3 scripts/scan_chains.py $(SLICE_OUT)/final.v --include $(SLICE_SCAN_DIR)/chains.svh
	python3 scripts/cell_flavours.py $(SLICE_SCAN_NETLIST) $(SLICE_CELL_MODELS) --output $(SLICE_SCAN_DIR)/flavours.v
	$(POPPY) sim -nospecify --top fsc_slice_scan_tb --seed 1 -I$(SLICE_SCAN_DIR) tests/scan/fsc_slice_scan_tb.sv \
	  $(SLICE_SCAN_NETLIST) $(SLICE_SCAN_DIR)/flavours.v $(SLICE_CELL_MODELS) \
	  sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v > $(SLICE_SCAN_DIR)/run.log 2>&1 \
	  || { grep -E '^SCAN|^scan:|rror' $(SLICE_SCAN_DIR)/run.log | head -20; exit 1; }
	grep -E '^SCAN|^scan:' $(SLICE_SCAN_DIR)/run.log
