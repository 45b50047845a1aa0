# clock tree
# clock_spine.tcl builds a tap for each region of the row and the trees below the taps, then the spine from
# the clock port to the taps, with a delay chain ahead of each tap, so the stock step keeps what stands.
# SLVT buffers alone. FSC_CTS_TOOL_ARGS takes the options that only the place-and-route tool knows
export PRE_CTS_TCL            = $(FSC_FLOW_DIR)/top/clock_spine.tcl
export FSC_CTS_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL
export FSC_CTS_TREE_ARGS      = -buf_list {$(FSC_CTS_BUFFERS)} -root_buf BUFx12f_ASAP7_75t_SL \
                                -tree_buf BUFx12f_ASAP7_75t_SL $(FSC_CTS_TOOL_ARGS)
export CTS_ARGS               = $(FSC_CTS_KEEP_ARGS)
# the spine's buffers stand in these regions (0 the west region, 1 to 7 the channels, 8 the east strip)
export FSC_SPINE_BUFFER       = BUFx24_ASAP7_75t_SL
export FSC_SPINE_STAGES       = 1 3 5 7 8
export FSC_SPINE_WIDTH        = 0.16
export FSC_TAP_DELAY_CELL     = BUFx2_ASAP7_75t_SL
export FSC_SLICE_TAP          = BUFx16f_ASAP7_75t_SL
# leaves route on M4 and M5, and their estimates take those layers' values
export MIN_CLK_ROUTING_LAYER  = M4
export FSC_CLOCK_LAYERS       = M4 M5
export LAYER_PARASITICS_FILE  = $(FSC_FLOW_DIR)/common/wire_rc.tcl
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FSC_FLOW_DIR)/top/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FSC_FLOW_DIR)/top/route_strips.tcl
export PRE_DETAIL_ROUTE_TCL = $(FSC_FLOW_DIR)/common/route_gate.tcl
# 5% of the clock period
export FSC_ROUTE_WNS_SHARE  = 0.05

# finishing
# the slices' layout is merged into the GDS, and their fakerams stand in it as black boxes
export ADDITIONAL_GDS       = $(FSC_SLICE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY      = fakeram_.*
export PRE_FINAL_REPORT_TCL = $(FSC_FLOW_DIR)/top/final_report.tcl
