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

# one tap for each region, at mid height in its middle. the trunk from the clock port to the taps comes last,
# from the stock tree step, which is given the port's net alone
set master [$db findMaster $tap_master]
if {$master eq "NULL"} {
  utl::error FLW 990 "no master $tap_master"
}
set clock_term [$block findBTerm clk]
set root [$clock_term getNet]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 2 / $row_height * $row_height}]
set taps {}
for {set region 0} {$region < $region_count} {incr region} {
  set low [lindex $bounds [expr {2 * $region}]]
  set high [lindex $bounds [expr {2 * $region + 1}]]
  set tap [odb::dbInst_create $block $master clock_tap_$region]
  set net [odb::dbNet_create $block clock_tap_${region}_net]
  $net setSigType CLOCK
  set x [expr {(($low + $high - [$master getWidth]) / 2) / $site_width * $site_width}]
  $tap setLocation $x $tap_y
  $tap setPlacementStatus PLACED
  # the input is joined before the sinks move, since the tree builder found no clock below a tap joined after
  [$tap findITerm A] connect $root
  [$tap findITerm Y] connect $net
  lappend taps [list $tap $net]
}

# sinks by region. a slice's pin goes to the tap of the region on its west side, whose tree then holds the
# registers back by the pin's latency in the slice's Liberty
set moved {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_tap_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set x [expr {[$box xMin] - 1}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set region [fsc_region_of $x $bounds]
  $iterm disconnect
  $iterm connect [lindex $taps $region 1]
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
# from the entry's near the root, so 5% OCV fell on both paths whole and took nine hold buffers a bit
set entry_gates {u_pt_west.u_data_gate.u_icg}
set entry_lead 30.0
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
