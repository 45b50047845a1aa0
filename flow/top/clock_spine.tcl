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
