# flat timing and skew at the port registers on laypnr, where a flat session of one corner takes about
# ten seconds with the eight copies of the slice's SPEF
FLAT_DIR      = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES   ?= func shift
FLAT_CORNERS  = SS:WC_NLDM_LIB_FILES FF:BC_NLDM_LIB_FILES
FLAT_RAMS     = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

SLICE_SIGNOFF_SPEF = build/signoff/fsc_slice$(GRADE_SUFFIX)/parasitics
TOP_SIGNOFF_SPEF   = build/signoff/fsc_top$(GRADE_SUFFIX)/parasitics

# the top's routed layout once it exists, else its placement. its SPEF comes from its sign-off run when that
# run read that layout, by its checksum, else the wires are estimated. FLAT_TOP_DB names a flow database after global
# routing instead, whose clock tree is then timed and whose wires are estimated along their routes
FLAT_TOP_DB    ?=
FLAT_TOP_ROUTED = $(if $(wildcard $(TOP_OUT)/final.def),1,0)
FLAT_TOP_DEF    = $(if $(filter 1,$(FLAT_TOP_ROUTED)),$(TOP_OUT)/final.def,$(TOP_OUT)/placed.def)
FLAT_TOP_SOURCE = $(or $(FLAT_TOP_DB),$(FLAT_TOP_DEF))
FLAT_TOP_TREE   = $(if $(FLAT_TOP_DB),1,$(FLAT_TOP_ROUTED))

.PHONY: flat-timing flat-layout port-skew port-skew-slice port-skew-top port-skew-top-flow

# a copy of the top's layout, its netlist, its wire estimate where needed, and the census of its repeaters
flat-layout:
	mkdir -p $(FLAT_DIR)/top
	[ -f $(FLAT_TOP_SOURCE) ] || { echo "flat-layout: no layout of the top ($(FLAT_TOP_SOURCE))"; exit 1; }
	rm -f $(FLAT_DIR)/top/estimate.spef $(FLAT_DIR)/top/layout.def $(FLAT_DIR)/top/layout.odb
	if [ -n "$(FLAT_TOP_DB)" ]; then \
	  cp $(FLAT_TOP_DB) $(FLAT_DIR)/top/layout.odb; echo global > $(FLAT_DIR)/top/wires.kind; \
	else \
	  cp $(FLAT_TOP_DEF) $(FLAT_DIR)/top/layout.def; \
	  if [ $(FLAT_TOP_ROUTED) = 1 ] && python3 scripts/signoff_current.py $(TOP_SIGNOFF_SPEF)/../report.json $(FLAT_TOP_DEF); then \
	    echo extracted > $(FLAT_DIR)/top/wires.kind; \
	  else \
	    echo placement > $(FLAT_DIR)/top/wires.kind; \
	  fi; \
	fi
	echo "$(FLAT_TOP_SOURCE) of $$(date -u -r $(FLAT_TOP_SOURCE) '+%Y-%m-%d %H:%M UTC'), commit $$(git describe --always --dirty)" \
	  > $(FLAT_DIR)/top/source.txt
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	libs="$$($(TOP_ORFS) print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(abspath $(SLICE_SS_LIB))"; \
	kind=$$(cat $(FLAT_DIR)/top/wires.kind); \
	estimate=$$([ $$kind = extracted ] || echo $(abspath $(FLAT_DIR))/top/estimate.spef); \
	database=$$([ -z "$(FLAT_TOP_DB)" ] || echo $(abspath $(FLAT_DIR))/top/layout.odb); \
	FSC_FLAT_STEP=layout FSC_ROOT=$(CURDIR) FSC_LEFS="$$lefs" FSC_LIBS="$$libs" FSC_TOP_DB=$$database \
	  FSC_TOP_DEF=$(abspath $(FLAT_DIR))/top/layout.def FSC_TOP_NETLIST=$(abspath $(FLAT_DIR))/top/fsc_top.v \
	  FSC_TOP_ESTIMATE=$$estimate FSC_TOP_WIRES=$$kind FSC_LAYER_HOOK=$(abspath tools/top_long_nets.tcl) \
	  FSC_REPEATERS=$(abspath $(FLAT_DIR))/top/repeaters.txt FSC_WIRES=$(abspath $(FLAT_DIR))/top/wires.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FSC_CLOCK_LAYERS="M4 M5" \
	  $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/top/layout.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/top/layout.log; exit 1; }
	cat $(FLAT_DIR)/top/source.txt $(FLAT_DIR)/top/wires.kind

# one session for each mode and corner. every session runs, and the target fails after them if any failed
flat-timing: flat-layout
	@for corner in SS FF; do \
	  [ -f $(SLICE_SIGNOFF_SPEF)/$$corner.spef ] && python3 scripts/signoff_current.py $(SLICE_SIGNOFF_SPEF)/../report.json $(SLICE_OUT)/final.def \
	    || { echo "flat-timing: no sign-off parasitics of the slice's layout at $$corner"; exit 1; }; \
	done
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for pair in $(FLAT_CORNERS); do \
	    corner=$${pair%%:*}; \
	    out=$(FLAT_DIR)/$${mode}_$$corner; \
	    mkdir -p $$out; \
	    libs="$$($(TOP_ORFS) print-$${pair#*:} | sed 's/^[A-Z_]*: //') $(FLAT_RAMS)"; \
	    kind=$$(cat $(FLAT_DIR)/top/wires.kind); \
	    if [ $$kind = extracted ]; then \
	      top_spef=$(abspath $(TOP_SIGNOFF_SPEF))/$$corner.spef; \
	    else \
	      top_spef=$(abspath $(FLAT_DIR))/top/estimate.spef; \
	    fi; \
	    echo "flat-timing: $$mode $$corner"; \
	    FSC_ROOT=$(CURDIR) FSC_MODE=$$mode FSC_CORNER=$$corner FSC_FLAT_OUT=$(abspath $$out) FSC_LIBS="$$libs" \
	      FSC_TOP_NETLIST=$(abspath $(FLAT_DIR))/top/fsc_top.v FSC_TOP_SPEF=$$top_spef \
	      FSC_TOP_WIRES=$$kind FSC_TOP_TREE=$(FLAT_TOP_TREE) \
	      FSC_SLICE_NETLIST=$(abspath $(SLICE_OUT))/final.v FSC_SLICE_SPEF=$(abspath $(SLICE_SIGNOFF_SPEF))/$$corner.spef \
	      FSC_RUN="$$(cat $(FLAT_DIR)/top/source.txt); slice $(SLICE_OUT)/final.v with $(SLICE_SIGNOFF_SPEF)/$$corner.spef" \
	      $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$out.log 2>&1 \
	      || { grep -E 'FAIL|Error' $$out.log; failed=1; }; \
	  done; \
	done; \
	cat $(FLAT_DIR)/*_SS/summary.txt $(FLAT_DIR)/*_FF/summary.txt > $(FLAT_DIR)/summary.txt 2>/dev/null; \
	grep -E '^(mode|top wires|clocks|unannotated|setup|hold)' $(FLAT_DIR)/summary.txt; \
	if grep -qE '^(setup|hold) wns -' $(FLAT_DIR)/summary.txt; then echo "flat-timing: negative slack"; failed=1; fi; \
	[ $$failed = 0 ]

# skew and insertion at the port registers of each level, from its routed layout and sign-off parasitics
define port_skew_run
	@for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%%:*}; \
	  [ -f build/signoff/fsc_$(1)$(GRADE_SUFFIX)/parasitics/$$corner.spef ] && python3 scripts/signoff_current.py build/signoff/fsc_$(1)$(GRADE_SUFFIX)/report.json $(4) \
	    || { echo "port-skew: no sign-off parasitics of the $(1)'s routed layout $(4) at $$corner"; exit 1; }; \
	  libs="$$($(TOP_ORFS) print-$${pair#*:} | sed 's/^[A-Z_]*: //') $(3)"; \
	  FSC_ROOT=$(CURDIR) FSC_LEVEL=$(1) FSC_CORNER=$$corner FSC_LIBS="$$libs" FSC_NETLIST=$(2) \
	    FSC_SPEF=build/signoff/fsc_$(1)$(GRADE_SUFFIX)/parasitics/$$corner.spef FSC_REPORT=$(FLAT_DIR)/port_skew_$(1)_$$corner.txt \
	    FSC_PENDING=signoff/pending FSC_INTERFACES=$(if $(filter top,$(1)),$(FLAT_DIR)/port_latency_top_$$corner.txt) \
	    $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) scripts/port_skew.tcl > $(FLAT_DIR)/port_skew_$(1)_$$corner.log 2>&1 \
	    || { grep -E '^$(1) |FAIL|Error' $(FLAT_DIR)/port_skew_$(1)_$$corner.log; exit 1; }; \
	  grep -E '^$(1) |pending' $(FLAT_DIR)/port_skew_$(1)_$$corner.log; \
	done
endef

port-skew: port-skew-slice port-skew-top

port-skew-slice:
	mkdir -p $(FLAT_DIR)
	$(call port_skew_run,slice,$(SLICE_OUT)/final.v,$(FLAT_RAMS),$(SLICE_OUT)/final.def)

# the top's port skew on the flow's extraction. it stands in for sign-off's clocks check, whose extraction reads
# the spine's 0.16 um wire as a least-width wire
PORT_SKEW_FLOW_SPEF ?= $(TOP_ECO_RESULTS)/6_final.spef

port-skew-top-flow:
	mkdir -p $(FLAT_DIR)
	@for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%%:*}; \
	  libs="$$($(TOP_ORFS) print-$${pair#*:} | sed 's/^[A-Z_]*: //') $(SLICE_OUT)/fsc_slice_$$corner.lib"; \
	  FSC_ROOT=$(CURDIR) FSC_LEVEL=top FSC_CORNER=$$corner FSC_LIBS="$$libs" FSC_NETLIST=$(TOP_OUT)/final.v \
	    FSC_SPEF=$(abspath $(PORT_SKEW_FLOW_SPEF)) FSC_REPORT=$(FLAT_DIR)/port_skew_top_flow_$$corner.txt \
	    FSC_INTERFACES=$(FLAT_DIR)/port_latency_top_flow_$$corner.txt \
	    $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) scripts/port_skew.tcl > $(FLAT_DIR)/port_skew_top_flow_$$corner.log 2>&1 \
	    || { grep -E '^top |FAIL|Error' $(FLAT_DIR)/port_skew_top_flow_$$corner.log; exit 1; }; \
	  grep -E '^top ' $(FLAT_DIR)/port_skew_top_flow_$$corner.log; \
	done

# the slices count as macros here, by their views of the same corner
port-skew-top:
	mkdir -p $(FLAT_DIR)
	$(call port_skew_run,top,$(TOP_OUT)/final.v,$(SLICE_OUT)/fsc_slice_$$corner.lib,$(TOP_OUT)/final.def)
