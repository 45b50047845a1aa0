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

SLICE_NETLIST ?= build/slice/synth/fsc_slice.v
SLICE_FLOW    ?= build/slice/flow
SLICE_OUT     ?= build/slice/out
SLICE_LEF      = $(SLICE_OUT)/fsc_slice.lef
SLICE_SS_LIB   = $(SLICE_OUT)/fsc_slice_SS.lib

TOP_NETLIST ?= build/top/synth/fsc_top.v

.PHONY: all synth-slice synth-top place-slice ci-flow
all: place-slice

include tools/tools.mk

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

place-slice: synth-slice
	$(MAKE) slice-place

ci-flow: synth-slice
	$(MAKE) slice-global-place
	$(MAKE) slice-check-placed
