set pin_layer M5
set pin_width 0.024
set pin_depth 0.6
# twice the least spacing, so that a pin never crowds a supply strap
set strap_clearance 0.048
# edges close to a macro side leave the span above that macro free
set macro_reach 5.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $pin_layer]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# bits of a bus stay together, in bus order then bit order
proc fsc_bus_order {ports} {
  set keyed {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend keyed [list $bus $bit $name]
    } else {
      lappend keyed [list $name 0 $name]
    }
  }
  set sorted [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]]
  lmap item $sorted {lindex $item 2}
}

# x ranges on the pin layer taken by supply straps or by macros near the edge
proc fsc_blocked_ranges {block layer edge_y reach dbu} {
  set ranges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend ranges [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set gap [expr {min(abs([$box yMin] - $edge_y), abs([$box yMax] - $edge_y))}]
    if {$gap <= $reach * $dbu} {
      lappend ranges [list [$box xMin] [$box xMax]]
    }
  }
  return $ranges
}

proc fsc_free_tracks {block layer ranges clearance dbu} {
  set core [$block getCoreArea]
  set free {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    set clear 1
    foreach range $ranges {
      lassign $range low high
      if {$x > $low - $clearance * $dbu && $x < $high + $clearance * $dbu} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

proc fsc_place_edge {names edge_y center_y block layer reach clearance dbu size} {
  set ranges [fsc_blocked_ranges $block $layer $edge_y $reach $dbu]
  set tracks [fsc_free_tracks $block $layer $ranges $clearance $dbu]
  set count [llength $names]
  if {[llength $tracks] < $count} {
    utl::error FLW 911 "$count pins need more than the [llength $tracks] free tracks at y $center_y"
  }
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {double($track) / $dbu}] $center_y] -pin_size $size
    incr index
  }
}

set inputs [fsc_bus_order [get_ports -filter "direction == input"]]
set outputs [fsc_bus_order [get_ports -filter "direction == output"]]
set size [list $pin_width $pin_depth]

# inputs on the north edge, outputs on the south edge
fsc_place_edge $inputs [$die yMax] [expr {$die_top - $pin_depth / 2}] \
  $block $layer $macro_reach $strap_clearance $dbu $size
fsc_place_edge $outputs [$die yMin] [expr {$pin_depth / 2}] \
  $block $layer $macro_reach $strap_clearance $dbu $size

# the clock pin keeps its slot in the spread above, so that no signal pin moves, and then stands inside the
# outline at the registers' centre, where the top reaches it from M6 through a via, as it reaches the edge pins.
# from the north edge the tree's root stood 110 um from that centre and took two stages more. it takes a free
# track in the middle of the logic column between the macro columns, at the height of the registers' centre
# in S18 (90.5 um), which is also the middle of a gap between the top's M6 straps and clear of its centre-line
# straps. the bar has the least width, so that plain vias reach it, and its ends lie on the 24 nm grid
set clock_height 90.444
set clock_width 0.024
set clock_length 0.6
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set logic_west [tcl::mathfunc::max {*}[lmap edge $macro_edges {expr {$edge < $die_middle ? $edge : [$die xMin]}}]]
set logic_east [tcl::mathfunc::min {*}[lmap edge $macro_edges {expr {$edge > $die_middle ? $edge : [$die xMax]}}]]
set clock_target [expr {($logic_west + $logic_east) / 2}]
set ranges [fsc_blocked_ranges $block $layer -1 0 $dbu]
set clearance $strap_clearance
set clock_track ""
foreach track [fsc_free_tracks $block $layer $ranges $clearance $dbu] {
  if {$clock_track eq "" || abs($track - $clock_target) < abs($clock_track - $clock_target)} {
    set clock_track $track
  }
}
if {$clock_track eq "" || abs($clock_track - $clock_target) > 2 * $dbu} {
  utl::error FLW 912 "no free track for clk within 2 um of [expr {double($clock_target) / $dbu}]"
}
place_pin -pin_name clk -layer [$layer getName] \
  -location [list [expr {double($clock_track) / $dbu}] $clock_height] -pin_size [list $clock_width $clock_length]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
utl::info FLW 913 [format "clk at %.3f %.3f, the logic column's middle %.3f" \
  [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}] \
  [expr {double($clock_target) / $dbu}]]
