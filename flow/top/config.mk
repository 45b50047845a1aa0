export PLATFORM    = asap7
export DESIGN_NAME = fsc_top

FSC_ROOT        ?= $(CURDIR)
FSC_FLOW_DIR     = $(FSC_ROOT)/flow
FSC_SLICE_VIEWS ?= $(FSC_ROOT)/build/slice/out

# design and corners
export SYNTH_NETLIST_FILES = $(FSC_NETLIST)
export SDC_FILE            = $(FSC_SDC)
export FSC_SDC
export FSC_ROOT
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(FSC_SLICE_VIEWS)/fsc_slice_SS.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(FSC_SLICE_VIEWS)/fsc_slice_FF.lib
export ADDITIONAL_LIBS     = $(FSC_SLICE_VIEWS)/fsc_slice_SS.lib
export ADDITIONAL_LEFS     = $(FSC_SLICE_VIEWS)/fsc_slice.lef
export NUM_CORES           = 4

# floorplan
# the stock step starts from this planned utilization, and floorplan.tcl sets the outline from the slice's size
export CORE_UTILIZATION    = 50
export CORE_ASPECT_RATIO   = 0.2
export CORE_MARGIN         = 1
# flops are swapped before the outline, because the fences of floorplan.tcl hold instances and the swap makes new ones
export PRE_FLOORPLAN_TCL   = $(FSC_FLOW_DIR)/common/scan_swap.tcl
export FOOTPRINT_TCL       = $(FSC_FLOW_DIR)/top/floorplan.tcl
export FSC_SCAN_ENABLE     = scan_en
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FSC_FLOW_DIR)/top/pdn.tcl

# placement
export PLACE_DENSITY          = 0.60
# the placer's own buffers would split the links across the slice row before they get their repeaters
export GPL_KEEP_OVERFLOW      = 0
export POST_GLOBAL_PLACE_TCL  = $(FSC_FLOW_DIR)/top/global_place.tcl
export FSC_SCAN_CHAINS        = clk {32 33 34} hclk {35}
export POST_RESIZE_TCL        = $(FSC_FLOW_DIR)/top/repair_placed.tcl
export PRE_DETAIL_PLACE_TCL   = $(FSC_FLOW_DIR)/top/repair_placed.tcl
export POST_DETAIL_PLACE_TCL  = $(FSC_FLOW_DIR)/top/place_report.tcl

# routing layers, which the floorplan already sets
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and finishing, apart so that a change there restarts the flow at the tree
include $(FSC_FLOW_DIR)/top/back_end.mk
