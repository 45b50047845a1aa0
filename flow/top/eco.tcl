# the last misses of the routed top, mended on its database and routed again: the hold ends that eco_hold.tcl
# (shift mode) and eco_hold_corner.tcl (functional mode at FF) list get delay buffers before their pins, and the
# functional setup misses get the repair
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

# hold of the shift mode, and of the functional mode at FF in a session of that corner alone on each extraction
# (eco_hold_corner.tcl): a buffer at the fast corner gives about 9 ps, and each end gets enough for its worst
# miss and the margin
set delay_cell $::env(FSC_ECO_DELAY_CELL)
set step 9.0
set margin $::env(FSC_ECO_HOLD_MARGIN)
set hold_ends {}
foreach list [list $::env(FSC_ECO_HOLD_LIST) $::env(FSC_ECO_FUNC_HOLD_LIST)] {
  set channel [open $list]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line pin slack
    if {![dict exists $hold_ends $pin] || $slack < [dict get $hold_ends $pin]} {
      dict set hold_ends $pin $slack
    }
  }
  close $channel
}
set added 0
dict for {pin slack} $hold_ends {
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
utl::info FLW 1013 "eco: $added hold buffers at [dict size $hold_ends] ends"

# hold buffers on setup misses that neither mode needs. the hold repair before routing works on placement
# estimates, and the routed fast top FT8 kept 29 ps more hold than its margin at FF on m_axi_rdata[35], behind six
# hold buffers of 41 ps each at SS, while setup missed by 10.4 ps there. on each path under FSC_ECO_TRIM_SLACK, hold
# buffers come off from its end backwards until the path reaches that slack at SS, as long as the hold that both
# modes keep at their outputs, less the margin, covers the fast corner's delay of all taken off, and 2 ps more. where
# it doesn't, a buffer takes the ECO's delay cell if the spare covers what that takes off at the fast corner.
# with the shift mode's hold at 29.8 ps on m_axi_rdata[18], a quarter more than the delay left its six buffers on.
# a buffer must drive one pin alone, so that the paths through it are those that its slack counts. the headroom
# above the repair's margin covers the estimate: FT8's repair ended at +0.2 ps, and the extracted top at -10.4, and
# m_axi_bid[1], with 16.1 ps of the shift mode's hold to spare, kept its six BUFx4 and missed by 2.9 ps
set shift_hold {}
set channel [open $::env(FSC_ECO_SHIFT_HOLD)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set shift_hold {*}$line
  }
}
close $channel
set trim_slack $::env(FSC_ECO_TRIM_SLACK)
# hold left above the margin, for the wire that the joined net gains or loses when it is routed again
set trim_guard 2.0
set small [[ord::get_db] findMaster $delay_cell]
set trimmed {}
set resized {}
set merged {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $trim_slack] {
  set slack [get_property $path_end slack]
  # the path's hold buffers from its end backwards, with their delays at each corner and the hold to spare, all
  # measured before the path changes. a path that meets another one's changed buffer is left as it is
  set candidates {}
  set spare 1e30
  set blocked 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[catch {get_name [get_property $pin instance]} inst_name]} continue
    if {![string match hold* $inst_name] || [get_property $pin direction] ne "output"} continue
    if {[dict exists $trimmed $inst_name] || [dict exists $resized $inst_name]} {
      set blocked 1
      break
    }
    set inst [$block findInst $inst_name]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] != 2 || ![dict exists $shift_hold $inst_name]} continue
    set input [get_pins $inst_name/A]
    set fast [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set slow [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set spare [expr {min($spare, [get_property $pin slack_min] - $margin, [dict get $shift_hold $inst_name] - $margin)}]
    lappend candidates [list $inst $pin $fast $slow $spare]
  }
  if {$blocked} continue

  # each comes off while the spare covers it, or else takes the smallest buffer if the spare covers that
  set fast_sum 0.0
  set slow_sum 0.0
  set removed {}
  set smaller {}
  foreach candidate $candidates {
    lassign $candidate inst pin fast slow spare
    if {$slack + $slow_sum >= $trim_slack} break
    if {$spare >= $fast_sum + $fast + $trim_guard} {
      lappend removed $inst
      set fast_sum [expr {$fast_sum + $fast}]
      set slow_sum [expr {$slow_sum + $slow}]
      continue
    }
    set master [$inst getMaster]
    if {$master eq $small} continue
    $inst swapMaster $small
    set input [get_pins [$inst getName]/A]
    set fast_new [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set slow_new [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {$slow_new < $slow && $spare >= $fast_sum + $fast - $fast_new + $trim_guard} {
      lappend smaller $inst
      set fast_sum [expr {$fast_sum + $fast - $fast_new}]
      set slow_sum [expr {$slow_sum + $slow - $slow_new}]
    } else {
      $inst swapMaster $master
    }
  }
  foreach inst $removed {
    dict set trimmed [$inst getName] 1
    lappend merged [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  foreach inst $smaller {
    dict set resized [$inst getName] 1
  }
  if {[llength $removed] || [llength $smaller]} {
    utl::info FLW 1016 [format "eco: %d hold buffers off and %d smaller on %s, %.1f ps at SS and %.1f at FF, from setup %.1f ps" \
      [llength $removed] [llength $smaller] [get_full_name [get_property $path_end endpoint]] $slow_sum $fast_sum $slack]
  }
}
if {[dict size $trimmed]} {
  remove_buffers {*}[dict keys $trimmed]
}
utl::info FLW 1017 "eco: [dict size $trimmed] hold buffers taken off setup misses, [dict size $resized] made smaller"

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
# the nets that a buffer taken off joined
foreach name $merged {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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
