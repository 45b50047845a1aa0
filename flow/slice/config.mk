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
# the repairs keep 15% of each slew limit in hand. S11 routed with an INVx1 driving nine loads at
# 343 ps, over the 320 ps limit, where its estimate had met the limit
export SLEW_MARGIN            = 15
export POST_GLOBAL_PLACE_TCL  = $(FSC_FLOW_DIR)/common/scan_stitch.tcl
export FSC_SCAN_CHAINS        = clk {0 1 2 3}

# clock tree
# the tree routes on M4 and M5, and its estimates take those layers' values
export MIN_CLK_ROUTING_LAYER  = M4
export FSC_CLOCK_LAYERS       = M4 M5
export LAYER_PARASITICS_FILE  = $(FSC_FLOW_DIR)/common/wire_rc.tcl
export PRE_CTS_TCL            = $(FSC_FLOW_DIR)/slice/pre_cts.tcl
# SLVT buffers alone, x24 at the root and x16f on the trunks, leaves of up to 40 registers.
# FSC_CTS_TOOL_ARGS takes the options that only the place-and-route tool knows
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 40 \
                                -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
                                           BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL $(FSC_CTS_TOOL_ARGS)
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FSC_FLOW_DIR)/common/post_cts.tcl
export FSC_OUTPUT_BUFFER      = BUFx4f_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M5
export PRE_DETAIL_ROUTE_TCL = $(FSC_FLOW_DIR)/common/route_gate.tcl
# 5% of the clock period
export FSC_ROUTE_WNS_SHARE  = 0.05

# finishing
# the fakerams have no layout, and stand as black boxes in the GDS
export GDS_ALLOW_EMPTY = fakeram_.*
