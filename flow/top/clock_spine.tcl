set tap_master BUFx16f_ASAP7_75t_SL
set tree_args $::env(FSC_CTS_TREE_ARGS)

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set_dont_use $::env(DONT_USE_CELLS)

# the placement fences keep every other cell out, so the tree's buffers would stand outside the channel
# stages and drive them over 100 um (slews up to 200 ps). the cells are placed, so the fences go
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# regions from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
set bounds [list [$core xMin]]
foreach slice $slices {
  lappend bounds {*}$slice
}
lappend bounds [$core xMax]
set region_count [expr {[llength $bounds] / 2}]

proc fsc_region_of {x bounds} {
  set region 0
  for {set index 1} {$index < [llength $bounds] / 2} {incr index} {
    if {$x >= [lindex $bounds [expr {2 * $index - 1}]]} {
      set region $index
    }
  }
  return $region
}

# the spine runs east on M6 in the gap between two M6 straps nearest the height of the slices' clock pins,
# which stand inside their outlines
set dbu [[$db getTech] getDbUnitsPerMicron]
set m6 [[$db getTech] findLayer M6]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set pin_ys {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    utl::error FLW 1020 "[$inst getName] has no clk pin"
  }
  lappend pin_ys [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
}
set spine_aim [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set spine_y ""
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set middle [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  if {[lindex $upper 0] - [lindex $lower 1] < round(2.0 * $dbu)} continue
  if {$spine_y eq "" || abs($middle - $spine_aim) < abs($spine_y - $spine_aim)} {
    set spine_y $middle
  }
}
if {$spine_y eq ""} {
  utl::error FLW 1021 "no gap between M6 straps for the spine"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_row [expr {[$core yMin] + ($spine_y - [$core yMin]) / $row_height * $row_height}]
utl::info FLW 1022 [format "spine at y %.3f, between M6 straps, cells in the row at %.3f" \
  [expr {double($spine_y) / $dbu}] [expr {double($spine_row) / $dbu}]]

# one tap for each region: at the registers' centre in the west region and the east strip, which the spine
# reaches by a drop, and on the spine's row in the channels. at the spine's row, the east strip's tap stood
# 150 um from most of its registers and its tree took 228 ps, while drops in every channel loaded the spine
# and slowed it by 55 ps to the last channel
set master [$db findMaster $tap_master]
if {$master eq "NULL"} {
  utl::error FLW 990 "no master $tap_master"
}
set clock_term [$block findBTerm clk]
set root [$clock_term getNet]
set site_width [[lindex [$block getRows] 0] getSpacing]
set centres {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [fsc_region_of [$box xMin] $bounds]
  lassign [expr {[dict exists $centres $region] ? [dict get $centres $region] : {0 0 0}}] sum_x sum_y count
  dict set centres $region [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}] \
    [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}] [expr {$count + 1}]]
}
set taps {}
for {set region 0} {$region < $region_count} {incr region} {
  set low [lindex $bounds [expr {2 * $region}]]
  set high [lindex $bounds [expr {2 * $region + 1}]]
  set tap [odb::dbInst_create $block $master clock_tap_$region]
  set net [odb::dbNet_create $block clock_tap_${region}_net]
  $net setSigType CLOCK
  set x [expr {(($low + $high - [$master getWidth]) / 2) / $site_width * $site_width}]
  set tap_y $spine_row
  if {($region == 0 || $region == $region_count - 1) && [dict exists $centres $region]} {
    lassign [dict get $centres $region] sum_x sum_y count
    set x [expr {($sum_x / $count - [$master getWidth] / 2) / $site_width * $site_width}]
    set tap_y [expr {[$core yMin] + ($sum_y / $count - [$core yMin]) / $row_height * $row_height}]
  }
  $tap setLocation $x $tap_y
  $tap setPlacementStatus PLACED
  # the input is joined before the sinks move, since the tree builder found no clock below a tap joined after
  [$tap findITerm A] connect $root
  [$tap findITerm Y] connect $net
  lappend taps [list $tap $net]
}

# the slices' clock pins hang straight on taps of their own beside the channels' taps. under a channel's tree
# they stood two buffers and 41 ps below the tap, and that tree held the channel's registers back to match
set slice_master [$db findMaster $::env(FSC_SLICE_TAP)]
if {$slice_master eq "NULL"} {
  utl::error FLW 1030 "no master $::env(FSC_SLICE_TAP)"
}
set slice_taps {}
foreach item [lrange $taps 1 end-1] {
  lassign $item tap net
  regexp {clock_tap_(\d+)} [$tap getName] -> region
  set slice_tap [odb::dbInst_create $block $slice_master clock_slices_$region]
  set slice_net [odb::dbNet_create $block clock_slices_${region}_net]
  $slice_net setSigType CLOCK
  set low [lindex $bounds [expr {2 * $region}]]
  set high [lindex $bounds [expr {2 * $region + 1}]]
  $slice_tap setLocation [expr {(($low + $high - [$slice_master getWidth]) / 2) / $site_width * $site_width}] $spine_row
  $slice_tap setPlacementStatus PLACED
  [$slice_tap findITerm A] connect $root
  [$slice_tap findITerm Y] connect $slice_net
  dict set slice_taps $region [list $slice_tap $slice_net]
}

# sinks by region. a slice's pin goes to the slice tap of the channel on its west side, the first slice's to
# the first channel's, since the west region's tap stands at its registers' centre, about 190 um from that pin
set moved {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^clock_(tap|slices)_} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set region [expr {max(1, [fsc_region_of [expr {[$box xMin] - 1}] $bounds])}]
    set net [lindex [dict get $slice_taps $region] 1]
  } else {
    set region [fsc_region_of [expr {([$box xMin] + [$box xMax]) / 2}] $bounds]
    set net [lindex $taps $region 1]
  }
  $iterm disconnect
  $iterm connect $net
  dict incr moved $region
}
global_connect
set counts [lmap region [lsort -integer [dict keys $moved]] {dict get $moved $region}]
utl::info FLW 991 "clock taps: $region_count, with $counts sinks from west to east"

# gated branches first, so that each tap's tree sees them with their own delay
set gated {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated [$net getName]
  }
}
set other_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ne "clk"} {
      lappend other_roots [[[$block findBTerm $name] getNet] getName]
    }
  }
}
clock_tree_synthesis {*}$tree_args -clk_nets [concat $gated $other_roots]

# then the taps
clock_tree_synthesis {*}$tree_args -clk_nets [lmap item $taps {[lindex $item 1] getName}]

# the entry stage of the pass-through is clocked ahead of the west region's other registers, by up to the
# skew that the port registers may have. its input delay counts from a register whose clock path parts
# from the entry's near the root, so 5% OCV fell on both paths whole and took nine hold buffers a bit.
# the lead is judged here on placement estimates, and the routed top adds to it: with the list writer's 128
# gated record entries under the west tap, an aim of 30 ps here ended 54 ps ahead of the registers' mean at SS
set entry_gates {u_pt_west.u_data_gate.u_icg}
set entry_lead 10.0
# and never by more than this: FT8's step from about 15 to 50 ps put its entry 45.7 ps ahead of the port registers'
# mean at sign-off, over the fast grade's 44.7 ps of port skew
set entry_lead_max 40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc fsc_clock_arrival {pin} {
  set time [get_property [get_pins $pin] arrival_max_rise]
  expr {$time eq "" ? 0.0 : $time}
}

# the mean of the west region's registers on clk
set times {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  if {[fsc_region_of [[$inst getBBox] xMin] $bounds] != 0} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  lappend times [fsc_clock_arrival [get_full_name $pin]]
}
set west_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

proc fsc_mean_arrival {pins} {
  set times [lmap pin $pins {fsc_clock_arrival $pin}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

foreach gate_name $entry_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 996 "no clock gate $gate_name"
  }

  # registers under the gate's own tree
  set gated_net [[$gate findITerm GCLK] getNet]
  set behind {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne $gated_net} {
      set up ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set up [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if {$up eq ""} break
      set net $up
    }
    if {$net eq $gated_net} {
      lappend behind [get_full_name $pin]
    }
  }
  set before [fsc_mean_arrival $behind]

  # up the tap's tree, a net at a time, until the registers arrive by the lead ahead of the region. a step that
  # overshoots the largest lead is taken back
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  while {[fsc_mean_arrival $behind] > $west_mean - $entry_lead} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    # the gate stays below the west region's tap, since the spine feeds the taps alone
    if {[string match clock_tap_* [$driver getName]]} break
    set below $net
    set net [[$driver findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    if {$west_mean - [fsc_mean_arrival $behind] > $entry_lead_max} {
      utl::info FLW 998 [format "%s: a lead of %.1f ps on %s is over %.1f, so it stays on %s" $gate_name \
        [expr {$west_mean - [fsc_mean_arrival $behind]}] [$net getName] $entry_lead_max [$below getName]]
      set net $below
      $clock_iterm disconnect
      $clock_iterm connect $net
      estimate_parasitics -placement
      break
    }
  }
  utl::info FLW 997 [format "%s: %d registers from %.1f to %.1f ps, against %.1f in the west region, on %s" \
    $gate_name [llength $behind] $before [fsc_mean_arrival $behind] $west_mean [$net getName]]
}

# the spine: a root beside the clock port, then one buffer in each stage region, eastwards on the spine's row.
# each region's tap hangs on the spine where it passes, through a delay chain sized below
set spine_master [$db findMaster $::env(FSC_SPINE_BUFFER)]
set delay_master [$db findMaster $::env(FSC_TAP_DELAY_CELL)]
if {$spine_master eq "NULL" || $delay_master eq "NULL"} {
  utl::error FLW 1023 "no master $::env(FSC_SPINE_BUFFER) or $::env(FSC_TAP_DELAY_CELL)"
}
set stage_regions $::env(FSC_SPINE_STAGES)

proc fsc_spine_cell {master name net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc fsc_region_middle {region bounds master site_width} {
  set low [lindex $bounds [expr {2 * $region}]]
  set high [lindex $bounds [expr {2 * $region + 1}]]
  expr {(($low + $high - [$master getWidth]) / 2) / $site_width * $site_width}
}

# the root stands beside the port, whose net has only the small driver that the constraints give the port.
# on the spine's row, 91 um below the port, it took the spine 77 ps later
set root_x [expr {([$core xMin] + round(2.0 * $dbu)) / $site_width * $site_width}]
set port_box [[lindex [$clock_term getBPins] 0] getBBox]
set root_y [expr {[$core yMin] + (([$port_box yMin] + [$port_box yMax]) / 2 - [$core yMin]) / $row_height * $row_height}]
set segment [fsc_spine_cell $spine_master clock_spine_root $root $root_x $root_y]
set spine_nets [list $segment]
set feeds {}
for {set region 0} {$region < $region_count} {incr region} {
  if {[lsearch -exact $stage_regions $region] >= 0} {
    set segment [fsc_spine_cell $spine_master clock_spine_$region $segment \
      [fsc_region_middle $region $bounds $spine_master $site_width] $spine_row]
    lappend spine_nets $segment
  }
  dict set feeds $region $segment
}

# each tap leaves the clock port's net for its segment of the spine
set groups {}
foreach item [concat $taps [dict values $slice_taps]] {
  lassign $item tap net
  regexp {clock_(tap|slices)_(\d+)} [$tap getName] -> kind region
  set input [$tap findITerm A]
  $input disconnect
  $input connect [dict get $feeds $region]
  lappend groups [$tap getName]
}
global_connect
set loads [llength [$root getITerms]]
if {$loads != 1} {
  utl::error FLW 1024 "the clock port's net still has $loads loads besides the spine's root"
}

# the spine routes wide, at the wide-wire spacing, and the estimates price it so once it has the rule
set width $::env(FSC_SPINE_WIDTH)
create_ndr -name clock_spine -width [list M6 $width M7 $width] -spacing [list M6 0.072 M7 0.072]
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}

# each group's registers arrive at the spine's arrival where its chain starts, plus the time below that point.
# a slice's registers stand its Liberty's late clock tree path below its pin, at the pin's slew
proc fsc_region_registers {region bounds} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[fsc_region_of [[$inst getBBox] xMin] $bounds] != $region} continue
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc fsc_chain_input {group} {
  set block [ord::get_db_block]
  set first [$block findInst ${group}_delay_0]
  if {$first eq "NULL"} {
    set first [$block findInst $group]
  }
  return "[$first getName]/A"
}

# the late clock tree path of a Liberty's clock pin against input slew
proc fsc_tree_path {lib pin_name} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    utl::error FLW 1031 "no pin $pin_name in $lib"
  }
  set kind [string first "max_clock_tree_path" $text $start]
  if {$kind < 0 || ![regexp -start $kind {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    utl::error FLW 1032 "no late clock tree path on $pin_name in $lib"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    utl::error FLW 1033 "no template $template in $lib"
  }
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc fsc_interpolate {table x} {
  lassign $table xs ys
  set last [expr {[llength $xs] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    if {$x <= [lindex $xs [expr {$index + 1}]] || $index == $last - 1} break
  }
  set x0 [lindex $xs $index]
  set x1 [lindex $xs [expr {$index + 1}]]
  set y0 [lindex $ys $index]
  set y1 [lindex $ys [expr {$index + 1}]]
  expr {$y0 + ($y1 - $y0) * (max($x0, min($x, $x1)) - $x0) / ($x1 - $x0)}
}

set tree_path [fsc_tree_path [lindex $::env(ADDITIONAL_LIBS) 0] clk]

proc fsc_group_arrival {group bounds tree_path} {
  set block [ord::get_db_block]
  regexp {clock_(tap|slices)_(\d+)} $group -> kind region
  if {$kind eq "tap"} {
    return [fsc_mean_arrival [fsc_region_registers $region $bounds]]
  }
  set times {}
  foreach iterm [[[[$block findInst $group] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin] slew_max_rise]
    lappend times [expr {[fsc_clock_arrival $pin] + [fsc_interpolate $tree_path $slew]}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

for {set region 0} {$region < $region_count} {incr region} {
  if {![llength [fsc_region_registers $region $bounds]]} {
    utl::error FLW 1025 "region $region has no register on clk"
  }
}

estimate_parasitics -placement
set spine {}
set below {}
foreach group $groups {
  set start [fsc_clock_arrival [fsc_chain_input $group]]
  dict set spine $group $start
  dict set below $group [expr {[fsc_group_arrival $group $bounds $tree_path] - $start}]
}
# the east strip's registers are balanced early by FSC_EAST_LEAD, a setting of the grade. their tap ends the
# spine, whose wire speeds up less than the cells from SS to FF, so that in T28 they stood 20 ps after the
# registers' mean at SS and 41 ps after it at FF
set east_tap clock_tap_[expr {$region_count - 1}]
set latest 0.0
dict for {group time} $spine {
  set lead [expr {$group eq $east_tap ? $::env(FSC_EAST_LEAD) : 0.0}]
  set latest [expr {max($latest, $time + [dict get $below $group] + $lead)}]
}

# chain cells while the group stays under the latest by more than half a cell's delay: one first, to
# learn its delay, then the rest at once
proc fsc_add_delay {group master} {
  set block [ord::get_db_block]
  set tap [$block findInst $group]
  set count 0
  while {[$block findInst ${group}_delay_$count] ne "NULL"} {
    incr count
  }
  set input [$tap findITerm A]
  set feed [$input getNet]
  set location [$tap getLocation]
  if {$count > 0} {
    set location [[$block findInst ${group}_delay_[expr {$count - 1}]] getLocation]
  }
  $input disconnect
  set net [fsc_spine_cell $master ${group}_delay_$count $feed {*}$location]
  $input connect $net
}

# a group's first cell is added only if it comes nearer the aim, by the delay of the last group's cells
set step 0.0
foreach group $groups {
  set aim [expr {$group eq $east_tap ? $latest - $::env(FSC_EAST_LEAD) : $latest}]
  set total [expr {[dict get $spine $group] + [dict get $below $group]}]
  set added 1
  while {$aim - $total > $step / 2} {
    for {set index 0} {$index < $added} {incr index} {
      fsc_add_delay $group $delay_master
    }
    estimate_parasitics -placement
    set now [expr {[dict get $spine $group] + [fsc_group_arrival $group $bounds $tree_path] \
      - [fsc_clock_arrival [fsc_chain_input $group]]}]
    set step [expr {($now - $total) / $added}]
    set total $now
    if {$step <= 0.0} {
      utl::error FLW 1026 "a delay cell of $group took nothing off the balance"
    }
    set added [expr {max(1, round(($aim - $total) / $step))}]
  }
  set count 0
  while {[$block findInst ${group}_delay_$count] ne "NULL"} {
    incr count
  }
  utl::info FLW 1027 [format "%s: spine %.1f, below %.1f, %d delay cells, registers at %.1f of %.1f ps" \
    $group [dict get $spine $group] [dict get $below $group] $count $total $aim]
}

# the entry's gate may hang higher, on the west tap's input and above it on the tap's chain
set gate [$block findInst [lindex $entry_gates 0]]
set clock_iterm [$gate findITerm CLK]
set net [[[$block findInst clock_tap_0] findITerm A] getNet]
if {[[$clock_iterm getNet] getName] eq "clock_tap_0_net"} {
  for {set index 1} {$index < $::env(FSC_ENTRY_CHAIN_CELLS)} {incr index} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_tap_0_delay_* [$driver getName]]} {
      utl::error FLW 1034 "the west tap's chain has fewer than $::env(FSC_ENTRY_CHAIN_CELLS) cells"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$::env(FSC_ENTRY_CHAIN_CELLS) > 0} {
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    utl::info FLW 1035 [format "%s on %s: its registers at %.1f, the west region's at %.1f ps" [$gate getName] \
      [$net getName] [fsc_mean_arrival $behind] \
      [fsc_mean_arrival [fsc_region_registers 0 $bounds]]]
  }
}

# the spine and the chains stay as built
foreach inst [$block getInsts] {
  if {[regexp {^clock_(spine|tap|slices)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spine_nets {
  $net setDoNotTouch 1
}
utl::info FLW 1028 "spine of [llength $spine_nets] nets on [join $stage_regions {, }], [llength $groups] taps"
