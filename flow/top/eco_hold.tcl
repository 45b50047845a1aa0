# hold misses of shift mode on the routed top, which the flow times only in its functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSC_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FSC_ECO_SPEF)
}
# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FSC_ROOT)/constraints/top/shift.sdc
# with scan_en held at 1 the timer passes no clock edge through the clock gates, and every register behind them
# missed hold by 370 ps. free, it times the functional paths too, whose hold the flow has met
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set margin $::env(FSC_ECO_HOLD_MARGIN)
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
    dict set misses $pin $slack
  }
}
set out [open $::env(FSC_ECO_HOLD_LIST) w]
dict for {pin slack} $misses {
  puts $out [format "%s %.2f" $pin $slack]
  utl::info FLW 1010 [format "eco: shift-mode hold %.1f ps at %s" $slack $pin]
}
close $out
utl::info FLW 1011 "eco: [dict size $misses] shift-mode hold ends under $margin ps"

# the shift mode's hold at the output of each hold buffer that the flow put in, for eco.tcl, which takes buffers
# off setup misses only where both modes keep hold
set out [open $::env(FSC_ECO_SHIFT_HOLD) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    set slack 1e30
  }
  puts $out [format "%s %.2f" [$inst getName] $slack]
  incr count
}
close $out
utl::info FLW 1015 "eco: shift-mode hold at $count hold buffers"

