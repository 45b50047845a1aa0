# hand-off views of both levels on laypnr: abstract and SPEF in one session a level, then Liberty in one
# session a corner, from the sign-off SDC without its driving cells (FSC_ABSTRACT)
VIEWS_CORNERS = SS:WC_NLDM_LIB_FILES TT:TC_NLDM_LIB_FILES FF:BC_NLDM_LIB_FILES
VIEWS_RCX     = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_TIMES   = $(VIEWS_WORK)/times.txt
VIEWS_SLICE_ODB = $(SLICE_RESULTS)/6_final.odb
VIEWS_TOP_ODB   = $(TOP_ECO_RESULTS)/6_final.odb

views_corner_libs = $(patsubst $(1):%,%,$(filter $(1):%,$(VIEWS_CORNERS)))

# level, cell, database, highest layer that is blocked over the whole die
define views_abstract
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)
	FSC_VIEW_ODB=$(3) FSC_VIEW_LEF=$(abspath $(VIEWS_DIR))/$(1)/$(2).lef \
	  FSC_VIEW_SPEF=$(abspath $(VIEWS_DIR))/$(1)/$(2).spef FSC_VIEW_OBS_TOP=$(4) RCX_RULES=$(VIEWS_RCX) \
	  /usr/bin/time -a -o $(VIEWS_TIMES) -f '$(2) abstract and SPEF: %e s, %M kB' \
	  $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/common/abstract.tcl > $(VIEWS_WORK)/$(2)_abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2)_abstract.log; exit 1; }
	grep -h 'FLW-096' $(VIEWS_WORK)/$(2)_abstract.log
endef

# level, cell, corner, database, SDC, print command of the level's flow, macro libraries
define views_timing
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)
	libs="$$($(6) print-$(call views_corner_libs,$(3)) | sed 's/^[A-Z_]*: //') $(7)"; \
	FSC_ABSTRACT=1 FSC_ROOT=$(CURDIR) FSC_VIEW_LIBS="$$libs" FSC_VIEW_ODB=$(4) \
	  FSC_VIEW_SPEF=$(abspath $(VIEWS_DIR))/$(1)/$(2).spef FSC_VIEW_SDC=$(abspath $(5)) \
	  FSC_VIEW_NAME=$(2)_$(3) FSC_VIEW_CELL=$(2) FSC_VIEW_LIB=$(abspath $(VIEWS_DIR))/$(1)/$(2)_$(3).lib \
	  /usr/bin/time -a -o $(VIEWS_TIMES) -f '$(2) Liberty $(3): %e s, %M kB' \
	  $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/common/timing_view.tcl > $(VIEWS_WORK)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2)_$(3).log; exit 1; }
	grep -h -E 'FLW-096|LPN-0006' $(VIEWS_WORK)/$(2)_$(3).log
endef

$(VIEWS_DIR)/slice/fsc_slice.lef $(VIEWS_DIR)/slice/fsc_slice.spef &: $(VIEWS_SLICE_ODB) flow/common/abstract.tcl
	$(call views_abstract,slice,fsc_slice,$(VIEWS_SLICE_ODB),)

# the top routes up to M7, and M8 and M9 hold its power mesh with the supply pins on M9
$(VIEWS_DIR)/top/fsc_top.lef $(VIEWS_DIR)/top/fsc_top.spef &: $(VIEWS_TOP_ODB) flow/common/abstract.tcl
	$(call views_abstract,top,fsc_top,$(VIEWS_TOP_ODB),M7)

$(VIEWS_DIR)/slice/fsc_slice_%.lib: $(VIEWS_DIR)/slice/fsc_slice.spef $(VIEWS_SLICE_ODB) flow/common/timing_view.tcl \
    $(SLICE_SDC) $(SHARED_SDC)
	$(call views_timing,slice,fsc_slice,$*,$(VIEWS_SLICE_ODB),$(SLICE_SDC),$(SLICE_ORFS),$(SLICE_MACRO_LIBS))

# the top instances no SRAM, so its sessions read the slice's view of the same corner alone
$(VIEWS_DIR)/top/fsc_top_%.lib: $(VIEWS_DIR)/top/fsc_top.spef $(VIEWS_DIR)/slice/fsc_slice_%.lib $(VIEWS_TOP_ODB) \
    flow/common/timing_view.tcl $(TOP_SDC) constraints/top/ports.sdc $(SHARED_SDC)
	$(call views_timing,top,fsc_top,$*,$(VIEWS_TOP_ODB),$(TOP_SDC),$(TOP_ORFS),$(abspath $(VIEWS_DIR))/slice/fsc_slice_$*.lib)

# the platform's LEF and slow Liberty files, with the SRAMs' LEF, for the read-back on OpenROAD
.PHONY: views-platform
views-platform:
	mkdir -p $(VIEWS_WORK)
	$(SLICE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ' \
	  > $(VIEWS_WORK)/lefs.txt
	$(SLICE_ORFS) print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //' > $(VIEWS_WORK)/ss_libs.txt
