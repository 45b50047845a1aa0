# the last misses of the routed top, mended on its database and routed again: the shift mode's hold ends
# that eco_hold.tcl lists get delay buffers before their pins, and the functional setup misses get the repair
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSC_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FSC_ECO_SPEF)
}
# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FSC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# shift-mode hold: a buffer at the fast corner gives about 9 ps, and each end gets enough for its miss and margin
set delay_cell $::env(FSC_ECO_DELAY_CELL)
set step 9.0
set margin $::env(FSC_ECO_HOLD_MARGIN)
set channel [open $::env(FSC_ECO_HOLD_LIST)]
set added 0
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line pin slack
  set count [expr {int(ceil(($margin - $slack) / $step))}]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1012 "eco: no pin $pin"
  }
  set box [[$iterm getInst] getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr added
  }
}
close $channel
utl::info FLW 1013 "eco: $added hold buffers for shift mode"

# functional setup, by sizing and new buffers alone, so that no net of an untouched cell changes.
# FSC_ECO_REPAIR_ARGS holds the options that only the place-and-route tool knows
repair_timing -setup -setup_margin $::env(FSC_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal {*}$::env(FSC_ECO_REPAIR_ARGS)

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] \
      && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# every net of a new or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1014 "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(FSC_ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FSC_ECO_OUT)
