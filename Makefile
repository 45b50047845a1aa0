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

# speed grade: standard (1.06 GHz) or fast (1.12 GHz). its period and slice budgets stand in
# constraints/grades.tcl; it builds in its own folders and signs off under its own configurations
GRADE ?= standard
export FSC_GRADE = $(GRADE)
GRADE_SUFFIX = $(if $(filter standard,$(GRADE)),,_$(GRADE))
BUILD        = build$(if $(filter standard,$(GRADE)),,/$(GRADE))
SLICE_CONFIG = signoff/fsc_slice$(GRADE_SUFFIX).toml
TOP_CONFIG   = signoff/fsc_top$(GRADE_SUFFIX).toml

include flow/grades.mk

SLICE_SDC ?= constraints/slice/func.sdc
TOP_SDC   ?= constraints/top/func.sdc
# the top's layout flow times the test ports too
TOP_FLOW_SDC ?= constraints/top/flow.sdc

SLICE_NETLIST ?= $(BUILD)/slice/synth/fsc_slice.v
SLICE_FLOW    ?= $(BUILD)/slice/flow
SLICE_OUT     ?= $(BUILD)/slice/out
SLICE_LEF      = $(SLICE_OUT)/fsc_slice.lef
SLICE_SS_LIB   = $(SLICE_OUT)/fsc_slice_SS.lib

TOP_NETLIST ?= $(BUILD)/top/synth/fsc_top.v

.PHONY: all synth-slice synth-top place-slice ci-flow
all: place-slice

include tools/tools.mk
include tools/top.mk
# the grade's kind of repeater across the slice row (flow/grades.mk), read at global placement
TOP_ORFS += FSC_REPEATER_KIND=$(TOP_REPEATER_KIND)
TOP_ORFS += FSC_EAST_LEAD=$(TOP_EAST_LEAD) FSC_ENTRY_CHAIN_CELLS=$(TOP_ENTRY_CELLS)
TOP_STAGE_INPUTS += 3_3_place_gp:flow/grades.mk

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

place-slice: synth-slice
	$(MAKE) slice-place

ci-flow: synth-slice
	$(MAKE) slice-global-place
	$(MAKE) slice-check-placed

# the layout flow's bound on the resets against the functional one, on the routed top at the slow corner:
# with the same wires under both SDCs, the flow's slack must not exceed the functional slack
RESET_BOUND_DIR      = $(BUILD)/reset_bound
RESET_BOUND_FLOW_SDC ?= $(TOP_FLOW_SDC)

.PHONY: reset-bound reset-bound-fault
reset-bound:
	test -f $(TOP_OUT)/final.def || { echo "reset-bound: no routed top; run make eco-top"; exit 1; }
	mkdir -p $(RESET_BOUND_DIR)
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	libs="$$($(TOP_ORFS) print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(abspath $(SLICE_SS_LIB))"; \
	for pair in func:$(abspath $(TOP_SDC)) flow:$(abspath $(RESET_BOUND_FLOW_SDC)); do \
	  FSC_ROOT=$(CURDIR) FSC_LEFS="$$lefs" FSC_LIBS="$$libs" FSC_DEF=$(abspath $(TOP_OUT))/final.def FSC_SDC=$${pair#*:} \
	    openroad -no_splash -exit scripts/reset_bound.tcl > $(RESET_BOUND_DIR)/$${pair%%:*}.log 2>&1 \
	    || { tail -20 $(RESET_BOUND_DIR)/$${pair%%:*}.log; exit 1; }; \
	done
	python3 scripts/reset_bound.py $(RESET_BOUND_DIR)/func.log $(RESET_BOUND_DIR)/flow.log

# the bound of two periods that the flow once set must fail
reset-bound-fault:
	mkdir -p $(RESET_BOUND_DIR)
	sed 's/^set_max_delay -ignore_clock_latency $$clk_period -from/set_max_delay -ignore_clock_latency [expr {2 * $$clk_period}] -from/' \
	  $(TOP_FLOW_SDC) > $(RESET_BOUND_DIR)/two_periods.sdc
	! cmp -s $(TOP_FLOW_SDC) $(RESET_BOUND_DIR)/two_periods.sdc
	if $(MAKE) --no-print-directory reset-bound RESET_BOUND_FLOW_SDC=$(RESET_BOUND_DIR)/two_periods.sdc \
	  RESET_BOUND_DIR=$(RESET_BOUND_DIR)/fault; then echo "reset-bound-fault: two periods passed"; exit 1; fi
	echo "reset-bound-fault: the bound of two periods was caught"

# own checks
XCHECK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/top/*.v))
include tools/checks.mk

# the testbench in Verilator on the RTL, and on a copy with one sign-off mutant put back in,
# which some run must fail
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(','.join(p.lstrip('+').split(' +')) \
  for p in json.load(open('design.json'))['bench']['plusargs']))")
MUTANT_BENCH ?= build/mutants

.PHONY: bench
bench:
	tests/mutants/bench.sh . build/bench $(BENCH_RUNS)

mutant-bench-%:
	python3 scripts/mutants.py $* --out $(MUTANT_BENCH)/$*
	tests/mutants/bench.sh $(MUTANT_BENCH)/$* $(MUTANT_BENCH)/$*/bench $(BENCH_RUNS); status=$$?; \
	if [ $$status = 1 ]; then echo "mutant $* caught"; \
	elif [ $$status = 0 ]; then echo "mutant $* survives every run"; exit 1; \
	else exit 1; fi

# the slice testbench at the slice's own ports, and the same on a mutated copy
SLICE_BENCH_TESTS := config_order

.PHONY: slice-bench
slice-bench:
	tests/mutants/slice_bench.sh . build/slice_bench $(SLICE_BENCH_TESTS)

mutant-slice-bench-%:
	python3 scripts/mutants.py $* --out $(MUTANT_BENCH)/$*
	tests/mutants/slice_bench.sh $(MUTANT_BENCH)/$* $(MUTANT_BENCH)/$*/slice_bench $(SLICE_BENCH_TESTS); status=$$?; \
	if [ $$status = 1 ]; then echo "mutant $* caught"; \
	elif [ $$status = 0 ]; then echo "mutant $* survives every test"; exit 1; \
	else exit 1; fi

include tests/equiv/proofs.mk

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

# the routed top's last misses mended on its database: delay buffers on the hold ends of the shift mode and of the
# functional mode at FF, and the setup repair, routed again, then the flow's finish and GDS as the variant eco
.PHONY: eco-top
eco-top: gds-top
	$(MAKE) top-eco

# the top's cells by unit, for the specification's top size
.PHONY: units-top
units-top: synth-top
	$(MAKE) top-units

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
	mkdir -p $(BUILD)/slice/scan
	bash tests/faults/cut_scan_link.sh $(SLICE_OUT)/final.v $(BUILD)/slice/scan/cut_link.v
	if $(MAKE) slice-scan SLICE_SCAN_NETLIST=$(BUILD)/slice/scan/cut_link.v; then \
	  echo "scan-slice-fault: the cut chain shifted clean"; exit 1; fi
	grep -q '^SCAN FAIL' $(BUILD)/slice/scan/run.log
	echo "scan-slice-fault: the cut chain was caught"

# scan shift through all 36 chains of the routed top with the routed slices, and the same on a top netlist
# with one link of its own chains cut, which must fail. neither rebuilds the layout
.PHONY: scan-top scan-top-fault
scan-top:
	$(MAKE) top-scan

scan-top-fault:
	mkdir -p $(BUILD)/top/scan/cut
	bash tests/faults/cut_scan_link.sh $(TOP_OUT)/final.v $(BUILD)/top/scan/cut/cut_link.v
	if $(MAKE) top-scan TOP_SCAN_NETLIST=$(BUILD)/top/scan/cut/cut_link.v TOP_SCAN_DIR=$(BUILD)/top/scan/cut; then \
	  echo "scan-top-fault: the cut chain shifted clean"; exit 1; fi
	grep -q '^SCAN FAIL' $(BUILD)/top/scan/cut/run.log
	echo "scan-top-fault: the cut chain was caught"

# the slice's whole sign-off. one run at a time fits the machine, so this waits for any other to end
# SIGNOFF_ARGS adds options to both levels' runs, such as --release for a release. sign-off refuses --record with
# --release: the figures are recorded in runs of their own
SIGNOFF_ARGS ?=
SIGNOFF_SLICE_OUT = build/signoff/fsc_slice$(GRADE_SUFFIX)
.PHONY: signoff-slice
signoff-slice:
	@for minute in $$(seq 90); do \
	  pgrep -f 'from [s]ignoff.cli import' > /dev/null || break; \
	  [ $$minute = 1 ] && echo "signoff-slice: waiting for another sign-off run to end"; \
	  sleep 60; \
	done; \
	if pgrep -f 'from [s]ignoff.cli import' > /dev/null; then echo "signoff-slice: another run still going"; exit 1; fi
	mkdir -p $(dir $(SIGNOFF_SLICE_OUT))
	signoff run $(SLICE_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_SLICE_OUT) > $(SIGNOFF_SLICE_OUT).log 2>&1 \
	  || { tail -40 $(SIGNOFF_SLICE_OUT).log; exit 1; }
	tail -20 $(SIGNOFF_SLICE_OUT).log

# flat timing across both levels, and skew at the port registers
include tools/flat.mk

# layout pictures of the routed top and slice for the README and the specification, drawn by OpenROAD
# and scaled down by ImageMagick
PICTURE_DIR ?= $(BUILD)/pictures

.PHONY: pictures
pictures:
	test -f $(TOP_OUT)/final.def || { echo "no routed top; run make eco-top"; exit 1; }
	test -f $(SLICE_OUT)/final.def || { echo "no routed slice; run make gds-slice"; exit 1; }
	mkdir -p $(PICTURE_DIR) doc/images
	lefs="$$($(TOP_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //') \
	  $$($(SLICE_ORFS) print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	FSC_LEFS="$$lefs" FSC_DEF=$(abspath $(TOP_OUT))/final.def FSC_SLICE_DEF=$(abspath $(SLICE_OUT))/final.def \
	  FSC_IMAGE=$(abspath $(PICTURE_DIR))/fsc_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(PICTURE_DIR)/fsc_top.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/fsc_top.log; exit 1; }
	lefs="$$($(SLICE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"; \
	FSC_LEFS="$$lefs" FSC_DEF=$(abspath $(SLICE_OUT))/final.def FSC_IMAGE=$(abspath $(PICTURE_DIR))/fsc_slice.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/slice/picture.tcl > $(PICTURE_DIR)/fsc_slice.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/fsc_slice.log; exit 1; }
	convert $(PICTURE_DIR)/fsc_top.png -resize 1400x doc/images/fsc_top.png
	convert $(PICTURE_DIR)/fsc_slice.png -resize 500x doc/images/fsc_slice.png

# every level from the RTL to GDS, its whole sign-off run, and the project's own checks. make signoff covers
# both grades: first both grades' layouts side by side (the slice to its views, the top through its ECO; each
# at THREADS, logs in build/layouts_GRADE.log), then each grade's sign-off runs, one at a time, and own checks.
# make signoff-grade GRADE=... does all of one grade in turn. every step runs even after a failure, and the
# failures are the next work
SIGNOFF_LAYOUT_STEPS = views-slice eco-top
SIGNOFF_CHECK_STEPS = signoff-slice signoff-top \
  latency-probe xcheck scan-slice scan-top utilization-slice check-floorplan-slice slvt-share flat-timing port-skew \
  port-skew-top-flow hold-ff-top reset-bound
SIGNOFF_STEPS = $(SIGNOFF_LAYOUT_STEPS) $(SIGNOFF_CHECK_STEPS)
SIGNOFF_GRADES = standard fast

.PHONY: signoff signoff-grade
signoff:
	@status=0; pids=""; mkdir -p build; \
	echo "== layouts of the grades $(SIGNOFF_GRADES), side by side"; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade SIGNOFF_STEPS="$(SIGNOFF_LAYOUT_STEPS)" \
	    > build/layouts_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "== grade $$grade: layouts"; \
	  grep -E '^(== |failed steps|[0-9]+ passed)' build/layouts_$$grade.log; \
	  echo "== grade $$grade: sign-off and own checks"; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade SIGNOFF_STEPS="$(SIGNOFF_CHECK_STEPS)" || status=1; \
	done; \
	exit $$status

signoff-grade:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# hand-off views of both levels, read from the routed slice and the top's ECO variant where the flow left
# them, never rebuilt here. VIEWS_RUN names the run for the manifest, or VIEWS_SLICE_RUN and VIEWS_TOP_RUN
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_WORK       = $(VIEWS_DIR)/work
VIEWS_THREADS   ?= 4
VIEWS_RUN       ?=
VIEWS_SLICE_RUN ?= $(VIEWS_RUN)
VIEWS_TOP_RUN   ?= $(VIEWS_RUN)
VIEWS_CONFIGS    = --config $(SLICE_CONFIG) --config $(TOP_CONFIG)

include tools/views.mk

views_lib_names = $(foreach corner,SS TT FF,$(1)_$(corner).lib)
VIEWS_SLICE_FILES = $(addprefix $(VIEWS_DIR)/slice/,fsc_slice.gds fsc_slice.v fsc_slice.lef fsc_slice.spef \
  $(call views_lib_names,fsc_slice))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_DIR)/top/,fsc_top.gds fsc_top.v fsc_top.lef fsc_top.spef \
  $(call views_lib_names,fsc_top))

views_source = $(patsubst $(CURDIR)/%,%,$(1))
VIEWS_MADE_FROM = \
  slice/fsc_slice.gds=$(SLICE_OUT)/final.gds \
  slice/fsc_slice.v=$(SLICE_OUT)/final.v \
  slice/fsc_slice.lef=$(call views_source,$(VIEWS_SLICE_ODB)) \
  slice/fsc_slice.spef=$(call views_source,$(VIEWS_SLICE_ODB)) \
  $(foreach lib,$(call views_lib_names,fsc_slice),slice/$(lib)=$(call views_source,$(VIEWS_SLICE_ODB))+$(SLICE_SDC)) \
  top/fsc_top.gds=$(call views_source,$(TOP_ECO_RESULTS))/6_final.gds \
  top/fsc_top.v=$(call views_source,$(TOP_ECO_RESULTS))/6_final.v \
  top/fsc_top.lef=$(call views_source,$(VIEWS_TOP_ODB)) \
  top/fsc_top.spef=$(call views_source,$(VIEWS_TOP_ODB)) \
  $(foreach lib,$(call views_lib_names,fsc_top),top/$(lib)=$(call views_source,$(VIEWS_TOP_ODB))+$(TOP_SDC))

.PHONY: views views-named views-sdc views-check views-check-fault

views-named:
	@[ -n "$(VIEWS_SLICE_RUN)" ] && [ -n "$(VIEWS_TOP_RUN)" ] \
	  || { echo "views: name the run, as in make views VIEWS_RUN=T13"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_TIMES)

$(VIEWS_DIR)/slice/fsc_slice.gds: $(SLICE_OUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/slice/fsc_slice.v: $(SLICE_OUT)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/top/fsc_top.gds: $(TOP_ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/top/fsc_top.v: $(TOP_ECO_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# each mode's SDC as the sign-off configurations name it, with the files that it sources from the project
views-sdc:
	rm -rf $(VIEWS_DIR)/constraints
	python3 scripts/views.py $(VIEWS_CONFIGS) sdc --into $(VIEWS_DIR)

views: views-named $(VIEWS_SLICE_FILES) $(VIEWS_TOP_FILES) views-sdc
	python3 scripts/views.py $(VIEWS_CONFIGS) manifest --views $(VIEWS_DIR) \
	  --run slice=$(VIEWS_SLICE_RUN) --run top=$(VIEWS_TOP_RUN) $(addprefix --made-from ,$(VIEWS_MADE_FROM)) \
	  > /dev/null
	ls -l $(VIEWS_SLICE_FILES) $(VIEWS_TOP_FILES) $(VIEWS_DIR)/MANIFEST.txt
	[ ! -f $(VIEWS_TIMES) ] || cat $(VIEWS_TIMES)

# the views read back once: each GDS in KLayout, and on OpenROAD each level's netlist linked against the
# views below it with its SPEF and each mode's SDC, then its own LEF and Liberty against the netlist's ports
PYTHON_EXE ?= python3
VIEWS_SLICES = 8

# level, cell, mode, edges of the signal pins, layer of the supply pins, highest layer blocked whole,
# macro LEF, macros with their count, libraries to link, pins inside the outline on that layer (the slice's
# clock); the functional mode also reads the SPEF and the level's own views
define views_check_level
	FSC_ROOT=$(abspath $(VIEWS_DIR)) FSC_CHECK_CELL=$(2) FSC_CHECK_LEFS="$$(cat $(VIEWS_WORK)/lefs.txt)" \
	  FSC_CHECK_MACRO_LEFS="$(7)" FSC_CHECK_MACROS="$(8)" FSC_CHECK_LIBS="$(9)" \
	  FSC_CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(2).v FSC_CHECK_SDC=$(VIEWS_DIR)/constraints/$(1)/$(3).sdc \
	  FSC_CHECK_SPEF=$(if $(filter func,$(3)),$(VIEWS_DIR)/$(1)/$(2).spef) \
	  FSC_CHECK_LEF=$(if $(filter func,$(3)),$(VIEWS_DIR)/$(1)/$(2).lef) \
	  FSC_CHECK_VIEW_LIBS="$(if $(filter func,$(3)),$(addprefix $(VIEWS_DIR)/$(1)/,$(call views_lib_names,$(2))))" \
	  FSC_CHECK_EDGES="$(4)" FSC_CHECK_SUPPLY_LAYER=$(5) FSC_CHECK_OBS_TOP=$(6) FSC_CHECK_INSIDE="$(10)" \
	  openroad -no_splash -exit -no_init -threads $(VIEWS_THREADS) scripts/check_views.tcl \
	  > $(VIEWS_WORK)/check_$(1)_$(3).log 2>&1 \
	  || { grep -E '^(FAIL|VIEWS)|ERROR|^Error' $(VIEWS_WORK)/check_$(1)_$(3).log; exit 1; }
	grep -E '^(netlist|parasitics|sdc|lef|fsc_|VIEWS)' $(VIEWS_WORK)/check_$(1)_$(3).log
endef

VIEWS_SLICE_LINK = $$(cat $(VIEWS_WORK)/ss_libs.txt) $(SLICE_MACRO_LIBS)
VIEWS_TOP_LINK   = $$(cat $(VIEWS_WORK)/ss_libs.txt) $(VIEWS_DIR)/slice/fsc_slice_SS.lib
VIEWS_SLICE_LEF  = $(VIEWS_DIR)/slice/fsc_slice.lef

views-check: views-platform
	$(PYTHON_EXE) scripts/check_gds.py $(VIEWS_DIR)/slice/fsc_slice.gds --top fsc_slice --empty-ok '^fakeram_'
	$(PYTHON_EXE) scripts/check_gds.py $(VIEWS_DIR)/top/fsc_top.gds --top fsc_top --empty-ok '^fakeram_' \
	  --macro fsc_slice=$(VIEWS_SLICES) --same-as $(VIEWS_DIR)/slice/fsc_slice.gds
	$(call views_check_level,slice,fsc_slice,func,north south,M5,M5,,,$(VIEWS_SLICE_LINK),clk)
	$(call views_check_level,slice,fsc_slice,shift,,,,,,$(VIEWS_SLICE_LINK))
	$(call views_check_level,top,fsc_top,func,west east,M9,M7,$(VIEWS_SLICE_LEF),fsc_slice=$(VIEWS_SLICES),$(VIEWS_TOP_LINK))
	$(call views_check_level,top,fsc_top,shift,,,,$(VIEWS_SLICE_LEF),fsc_slice=$(VIEWS_SLICES),$(VIEWS_TOP_LINK))

# the same read-back on a copy of the views with the slice's TT Liberty cut short, which must fail
VIEWS_FAULT_DIR = $(VIEWS_WORK)/fault
views-check-fault:
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)
	cp -rs $(abspath $(VIEWS_DIR))/slice $(abspath $(VIEWS_DIR))/top $(abspath $(VIEWS_DIR))/constraints $(VIEWS_FAULT_DIR)/
	rm $(VIEWS_FAULT_DIR)/slice/fsc_slice_TT.lib
	head -c $$(($$(stat -c %s $(VIEWS_DIR)/slice/fsc_slice_TT.lib) / 2)) $(VIEWS_DIR)/slice/fsc_slice_TT.lib \
	  > $(VIEWS_FAULT_DIR)/slice/fsc_slice_TT.lib
	rm $(VIEWS_FAULT_DIR)/slice/fsc_slice.lef
	sed '/^  PIN clk$$/,/^  END clk$$/s/LAYER M5 ;/LAYER M4 ;/' $(VIEWS_DIR)/slice/fsc_slice.lef > $(VIEWS_FAULT_DIR)/slice/fsc_slice.lef
	if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_FAULT_DIR); then \
	  echo "views-check-fault: the cut Liberty view and the buried clock pin passed"; exit 1; fi
	grep -q 'fsc_slice_TT.lib' $(VIEWS_FAULT_DIR)/work/check_slice_func.log
	grep -q 'inside pin clk on M4' $(VIEWS_FAULT_DIR)/work/check_slice_func.log
	echo "views-check-fault: the cut Liberty view and the buried clock pin were refused"

# tables of the bus plan and the integration notes, from the flat run, the top's port skew run and the sign-off
# runs of the layouts in build/. RUN and SLICE_RUN name the top's and the slice's run in the documents.
# handoff-tables runs the flat timing and the port skew first, which take a few minutes
# both scripts refuse a tree with uncommitted or untracked files, and every table's header names the commit
TABLES_DIR = doc/generated$(if $(GRADE_SUFFIX),/$(GRADE))
BUS_BEFORE ?= $(if $(wildcard $(FLAT_DIR)/archive/grt_0108/func_SS/summary.txt),T2=$(FLAT_DIR)/archive/grt_0108)
.PHONY: run-names bus-tables integration-tables handoff-tables handoff-tables-fault
run-names:
	@[ -n "$(RUN)" ] && [ -n "$(SLICE_RUN)" ] || { echo "name the runs, such as RUN=T13 SLICE_RUN=S9"; exit 1; }

bus-tables: run-names
	python3 scripts/bus_tables.py --flat $(FLAT_DIR) --run $(RUN) --slice-run $(SLICE_RUN) \
	  $(if $(BUS_BEFORE),--before $(BUS_BEFORE)) --out $(TABLES_DIR)

integration-tables: run-names
	python3 scripts/integration_tables.py --flat $(FLAT_DIR) --def $(TOP_OUT)/final.def --signoff build/signoff \
	  --config $(TOP_CONFIG) --run $(RUN) --slice-run $(SLICE_RUN) --out $(TABLES_DIR) --suffix "$(GRADE_SUFFIX)"

handoff-tables: run-names
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory port-skew-top
	$(MAKE) --no-print-directory bus-tables integration-tables

# the table scripts on broken inputs, which they refuse whatever the tree's state: a census without the cell
# column, and a top IR log without its drop figure. then, in a clone of HEAD, complete inputs give tables while
# the clone is clean, the second script after the first has rewritten its tables, and are refused once an
# untracked file makes the clone dirty
TABLES_FAULT_DIR = build/tables_fault
TABLES_FAULT_BUS = python3 scripts/bus_tables.py --flat tests/tables/complete --run X --slice-run X
TABLES_FAULT_INTEGRATION = python3 scripts/integration_tables.py --flat tests/tables/complete \
  --def tests/tables/complete/pins.def --signoff tests/tables/complete --config signoff/fsc_top.toml \
  --run X --slice-run X
handoff-tables-fault:
	rm -rf $(TABLES_FAULT_DIR)
	mkdir -p $(TABLES_FAULT_DIR)
	if python3 scripts/bus_tables.py --flat tests/tables/old_census --run X --slice-run X \
	    --out $(TABLES_FAULT_DIR)/old_census 2> $(TABLES_FAULT_DIR)/old_census.log; then \
	  echo "handoff-tables-fault: the old census passed"; exit 1; fi
	grep 'FAIL .*top/repeaters.txt: header' $(TABLES_FAULT_DIR)/old_census.log
	if python3 scripts/integration_tables.py --flat tests/tables/no_drop --def tests/tables/no_drop/pins.def \
	    --signoff tests/tables/no_drop --config signoff/fsc_top.toml --run X --slice-run X \
	    --out $(TABLES_FAULT_DIR)/no_drop 2> $(TABLES_FAULT_DIR)/no_drop.log; then \
	  echo "handoff-tables-fault: the IR log without its drop passed"; exit 1; fi
	grep "FAIL .*ir/VDD.log: no 'Percentage drop' line" $(TABLES_FAULT_DIR)/no_drop.log
	[ ! -e $(TABLES_FAULT_DIR)/old_census ] && [ ! -e $(TABLES_FAULT_DIR)/no_drop ] \
	  || { echo "handoff-tables-fault: tables were written from broken inputs"; exit 1; }
	git clone -q $(CURDIR) $(TABLES_FAULT_DIR)/clone
	cd $(TABLES_FAULT_DIR)/clone && $(TABLES_FAULT_BUS) --out doc/generated \
	  && $(TABLES_FAULT_INTEGRATION) --out doc/generated \
	  || { echo "handoff-tables-fault: the clean clone wrote no tables"; exit 1; }
	touch $(TABLES_FAULT_DIR)/clone/notes.txt
	cd $(TABLES_FAULT_DIR)/clone || exit 1; \
	if $(TABLES_FAULT_BUS) --out build/dirty 2> ../dirty.log; then \
	  echo "handoff-tables-fault: the dirty clone wrote the bus tables"; exit 1; fi; \
	if $(TABLES_FAULT_INTEGRATION) --out build/dirty 2>> ../dirty.log; then \
	  echo "handoff-tables-fault: the dirty clone wrote the integration tables"; exit 1; fi
	cat $(TABLES_FAULT_DIR)/dirty.log
	[ $$(grep -c 'FAIL dirty tree at commit .*: 0 changed and 1 untracked (notes.txt)' $(TABLES_FAULT_DIR)/dirty.log) = 2 ] \
	  && [ ! -e $(TABLES_FAULT_DIR)/clone/build/dirty ] \
	  || { echo "handoff-tables-fault: the dirty clone was not refused for its tree"; exit 1; }
	echo "handoff-tables-fault: both broken inputs and the dirty tree were refused"
