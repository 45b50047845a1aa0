export PLATFORM    = asap7
export DESIGN_NAME = fsc_slice

FSC_ROOT     ?= $(CURDIR)
FSC_FLOW_DIR  = $(FSC_ROOT)/flow
FSC_FAKERAMS  = fakeram_256x64 fakeram_256x128

# design and corners
export SYNTH_NETLIST_FILES = $(FSC_NETLIST)
export SDC_FILE            = $(FSC_SDC)
export FSC_SDC
export FSC_ROOT
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(foreach ram,$(FSC_FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(foreach ram,$(FSC_FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS     = $(foreach ram,$(FSC_FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export NUM_CORES           = 8

# floorplan
# the stock step starts from this planned utilization, and floorplan.tcl sets the real outline.
# as the footprint hook it also keeps the stock pin placer from moving the pins later
export CORE_UTILIZATION    = 54
export CORE_ASPECT_RATIO   = 2
export CORE_MARGIN         = 1
export FOOTPRINT_TCL       = $(FSC_FLOW_DIR)/slice/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FSC_FLOW_DIR)/common/scan_swap.tcl
export FSC_SCAN_ENABLE     = scan_en
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FSC_FLOW_DIR)/slice/pdn.tcl
# pins follow the grid, so that they keep clear of its straps
export POST_PDN_TCL        = $(FSC_FLOW_DIR)/slice/pins.tcl

# placement
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(FSC_FLOW_DIR)/common/scan_stitch.tcl
export FSC_SCAN_CHAINS        = clk {0 1 2 3}

# clock tree
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FSC_FLOW_DIR)/common/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
