SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS  ?= 8
# the platform's bars, and DFFHQx4, which has no scan twin
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SDC_DIRS ?= $(CURDIR)/constraints /opt/signoff

COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
SLICE_RTL  = $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v))
TOP_RTL    = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v))
# the top reads the slice's ports alone, as a black box
SLICE_PORTS_RTL = rtl/slice/fsc_slice.v

SLICE_SDC ?= constraints/slice/func.sdc
TOP_SDC   ?= constraints/top/func.sdc
# the top's layout flow times the test ports too
TOP_FLOW_SDC ?= constraints/top/flow.sdc

SLICE_NETLIST ?= build/slice/synth/fsc_slice.v
SLICE_FLOW    ?= build/slice/flow
SLICE_OUT     ?= build/slice/out
SLICE_LEF      = $(SLICE_OUT)/fsc_slice.lef
SLICE_SS_LIB   = $(SLICE_OUT)/fsc_slice_SS.lib

TOP_NETLIST ?= build/top/synth/fsc_top.v

.PHONY: all synth-slice synth-top place-slice ci-flow
all: place-slice

include tools/tools.mk
include tools/top.mk

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

place-slice: synth-slice
	$(MAKE) slice-place

ci-flow: synth-slice
	$(MAKE) slice-global-place
	$(MAKE) slice-check-placed

# own checks
XCHECK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/top/*.v))
include tools/checks.mk

PROBE_DIR = build/probe
.PHONY: latency-probe
latency-probe:
	mkdir -p $(PROBE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) \
	  --top-module fsc_latency_probe -Mdir $(abspath $(PROBE_DIR))/obj \
	  tests/latency/fsc_latency_probe.sv $(XCHECK_RTL) sim/models/fakeram_256x64.v sim/models/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(PROBE_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(PROBE_DIR)/build.log | head -20; exit 1; }
	$(PROBE_DIR)/obj/Vfsc_latency_probe > $(PROBE_DIR)/run.log 2>&1 || { tail -20 $(PROBE_DIR)/run.log; exit 1; }
	grep -q '^LATENCY PASS' $(PROBE_DIR)/run.log || { tail -20 $(PROBE_DIR)/run.log; exit 1; }
	grep -E '^(FIGURE|LATENCY)' $(PROBE_DIR)/run.log

.PHONY: check-floorplan-slice
SLICE_FLOORPLAN_DEF ?= $(SLICE_OUT)/placed.def
check-floorplan-slice:
	FSC_LEVEL=slice FSC_DEF=$(SLICE_FLOORPLAN_DEF) FSC_CONFIG=flow/slice/config.mk \
	  FSC_PENDING=signoff/pending FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SLICE_OUT)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|OPEN|check_)' $(SLICE_OUT)/check_floorplan.log; exit 1; }
	grep -E '^(OPEN|chain|utilization|check_)' $(SLICE_OUT)/check_floorplan.log

# the slice after placement
.PHONY: route-slice gds-slice views-slice utilization-slice
route-slice: synth-slice
	$(MAKE) slice-place
	$(MAKE) slice-route

gds-slice: route-slice
	$(MAKE) slice-gds

views-slice: gds-slice
	$(MAKE) slice-views

utilization-slice: gds-slice
	$(MAKE) slice-utilization

include ci.mk

# the routed top's last misses mended on its database: delay buffers on the shift mode's hold ends and the
# setup repair, routed again, then the flow's finish and GDS as the variant eco
.PHONY: eco-top
eco-top: gds-top
	$(MAKE) top-eco

# SLVT share of the cells in each level and over the unit with its eight slices, and the same check on a
# report of a top with too many SLVT cells, which must fail
SLVT_LIMIT = 28
.PHONY: utilization-top slvt-share slvt-share-fault
utilization-top: eco-top
	$(MAKE) top-utilization

slvt-share: utilization-slice utilization-top
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) \
	  slice=$(SLICE_FLOW)/utilization.log*8 top=$(TOP_FLOW)/utilization.log

slvt-share-fault:
	if python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) top=tests/slvt/heavy_top.log; then \
	  echo "slvt-share-fault: a 35% SLVT top passed"; exit 1; fi
	echo "slvt-share-fault: the SLVT-heavy top was refused"

# scan shift through the routed slice, and the same on a netlist with one chain link cut, which must fail
.PHONY: scan-slice scan-slice-fault
scan-slice: gds-slice
	$(MAKE) slice-scan

scan-slice-fault: gds-slice
	mkdir -p build/slice/scan
	bash tests/faults/cut_scan_link.sh $(SLICE_OUT)/final.v build/slice/scan/cut_link.v
	if $(MAKE) slice-scan SLICE_SCAN_NETLIST=build/slice/scan/cut_link.v; then \
	  echo "scan-slice-fault: the cut chain shifted clean"; exit 1; fi
	grep -q '^SCAN FAIL' build/slice/scan/run.log
	echo "scan-slice-fault: the cut chain was caught"

# scan shift through all 36 chains of the routed top with the routed slices, and the same on a top netlist
# with one link of its own chains cut, which must fail. neither rebuilds the layout
.PHONY: scan-top scan-top-fault
scan-top:
	$(MAKE) top-scan

scan-top-fault:
	mkdir -p build/top/scan/cut
	bash tests/faults/cut_scan_link.sh $(TOP_OUT)/final.v build/top/scan/cut/cut_link.v
	if $(MAKE) top-scan TOP_SCAN_NETLIST=build/top/scan/cut/cut_link.v TOP_SCAN_DIR=build/top/scan/cut; then \
	  echo "scan-top-fault: the cut chain shifted clean"; exit 1; fi
	grep -q '^SCAN FAIL' build/top/scan/cut/run.log
	echo "scan-top-fault: the cut chain was caught"

# the slice's whole sign-off. one run at a time fits the machine, so this waits for any other to end
SIGNOFF_SLICE_OUT = build/signoff/fsc_slice
.PHONY: signoff-slice
signoff-slice:
	@for minute in $$(seq 90); do \
	  pgrep -f 'from [s]ignoff.cli import' > /dev/null || break; \
	  [ $$minute = 1 ] && echo "signoff-slice: waiting for another sign-off run to end"; \
	  sleep 60; \
	done; \
	if pgrep -f 'from [s]ignoff.cli import' > /dev/null; then echo "signoff-slice: another run still going"; exit 1; fi
	mkdir -p $(dir $(SIGNOFF_SLICE_OUT))
	signoff run signoff/fsc_slice.toml --out $(SIGNOFF_SLICE_OUT) > $(SIGNOFF_SLICE_OUT).log 2>&1 \
	  || { tail -40 $(SIGNOFF_SLICE_OUT).log; exit 1; }
	tail -20 $(SIGNOFF_SLICE_OUT).log

# flat timing across both levels, and skew at the port registers
include tools/flat.mk

# the README's layout picture, made from the top's latest layout picture
.PHONY: pictures
pictures:
	test -f $(TOP_OUT)/placed.png || { echo "no picture of the top's layout; run make place-top"; exit 1; }
	mkdir -p doc/images
	convert $(or $(wildcard $(TOP_OUT)/final.png),$(TOP_OUT)/placed.png) -resize 1400x doc/images/fsc_top.png

# every level from the RTL to GDS, its whole sign-off run, and the project's own checks;
# every step runs even after a failure, and the failures are the next work
SIGNOFF_STEPS = views-slice signoff-slice eco-top signoff-top \
  latency-probe xcheck scan-slice scan-top utilization-slice check-floorplan-slice slvt-share flat-timing port-skew

.PHONY: signoff views
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# hand-off views; the top's follow once it routes
views: views-slice
