set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box xMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]

# west region, channels and east strip
set areas [list [list west [$core xMin] [lindex $slice_boxes 0 0]]]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  lappend areas [list channel$index [lindex $slice_boxes [expr {$index - 1}] 1] [lindex $slice_boxes $index 0]]
}
lappend areas [list east [lindex $slice_boxes end 1] [$core xMax]]

proc fsc_area_of {x} {
  upvar areas areas
  foreach area $areas {
    lassign $area name low high
    if {$x >= $low && $x < $high} {
      return $name
    }
  }
  return ""
}

set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [fsc_area_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict incr row_area $name [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area {}
set physical_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set name [fsc_area_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr physical_area $name $area
  } else {
    dict incr cell_area $name $area
  }
}

# utilization
set lines [list [format "%-10s %12s %12s %12s %8s" area rows_um2 cells_um2 taps_um2 util]]
foreach area $areas {
  set name [lindex $area 0]
  set rows [expr {[dict exists $row_area $name] ? [dict get $row_area $name] : 0.0}]
  set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
  set taps [expr {[dict exists $physical_area $name] ? [dict get $physical_area $name] : 0.0}]
  set scale [expr {double($dbu) * $dbu}]
  lappend lines [format "%-10s %12.1f %12.1f %12.1f %7.1f%%" $name [expr {$rows / $scale}] \
    [expr {$cells / $scale}] [expr {$taps / $scale}] \
    [expr {$rows > 0 ? 100.0 * ($cells + $taps) / $rows : 0.0}]]
}

# fences
set outside 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set strangers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside 0
    foreach fence $boxes {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
          [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set inside 1
      }
    }
    if {[dict exists $members $inst] && !$inside} {
      incr outside
    } elseif {![dict exists $members $inst] && $inside && [[$inst getMaster] getType] eq "CORE"} {
      incr strangers
    }
  }
  lappend lines [format "fence %-10s %5d members, %5d other cells inside" [$region getName] [dict size $members] $strangers]
}

set report [open $::env(REPORTS_DIR)/3_areas.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$outside} {
  utl::error FLW 960 "$outside fence members lie outside their fence"
}
