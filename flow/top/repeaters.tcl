# nets across the slice row get a repeater in each channel that they pass, and each slice pin takes its tap
# from the channel on the driver's side. left to the repairs, these nets got small buffers in series,
# and the broadcast missed slice 7 by 120 ps.
set repeater_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx6f_ASAP7_75t_SL
set long_span 100.0
set long_fanout 32
set end_clearance 20.0
set band_margin 2.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_master]
set tap [[ord::get_db] findMaster $tap_master]
if {$master eq "NULL" || $tap eq "NULL"} {
  utl::error FLW 980 "no master $repeater_master or $tap_master"
}

# channel centres, with the east edge of the west region and the east strip
set slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_spans [list [$box xMin] [$box xMax]]
  }
}
set slice_spans [lsort -integer -index 0 $slice_spans]
set core [$block getCoreArea]
set gap [expr {[lindex $slice_spans 1 0] - [lindex $slice_spans 0 1]}]
set channels [list [expr {[lindex $slice_spans 0 0] - $gap / 2}]]
for {set index 1} {$index < [llength $slice_spans]} {incr index} {
  lappend channels [expr {([lindex $slice_spans [expr {$index - 1}] 1] + [lindex $slice_spans $index 0]) / 2}]
}
lappend channels [expr {([lindex $slice_spans end 1] + [$core xMax]) / 2}]

proc fsc_pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fsc_median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

# one chain from the driver towards one side, each sink on the last repeater before it. the sinks of a
# channel hang on a tap buffer there, so that each repeater drives only the next one. with the slices' pins
# on the repeaters, repair added two buffers a channel for the load, 100 ps a channel at global route
proc fsc_chain {block master tap_master net_name side_name driver_x sinks stops y} {
  set upstream [[lindex $sinks 0 0] getNet]
  set previous ""
  set count 0
  foreach stop [concat $stops [list ""]] {
    if {$stop ne ""} {
      set name "repeater_${net_name}_${side_name}$count"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($stop)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      # repairs timed on placement estimates took the chains apart and rebuilt them of x2 and x3 buffers,
      # 60 ps a channel, and global routing then missed by 300 ps and more
      $buffer setDoNotTouch 1
      foreach sink $sinks {
        lassign $sink iterm x
        set beyond [expr {$driver_x < $stop ? $x > $stop : $x < $stop}]
        if {$beyond} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }

    # the sinks left behind the previous repeater go onto its tap
    if {$previous ne "" && $stop ne ""} {
      set left {}
      foreach iterm [$upstream getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
          lappend left $iterm
        }
      }
      if {[llength $left]} {
        set tap [odb::dbInst_create $block $tap_master "[$previous getName]_tap"]
        set tap_net [odb::dbNet_create $block "[$previous getName]_tap_net"]
        [$tap findITerm A] connect $upstream
        [$tap findITerm Y] connect $tap_net
        $tap setLocation {*}[$previous getLocation]
        $tap setPlacementStatus PLACED
        foreach iterm $left {
          $iterm disconnect
          $iterm connect $tap_net
        }
      }
    }
    if {$stop ne ""} {
      set previous $buffer
      set upstream $net
      incr count
    }
  }
  return $count
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  if {[[$net getTermBBox] dx] <= $long_span * $dbu} continue
  set driver ""
  set sinks {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$clock || $driver eq "" || [llength $sinks] > $long_fanout} continue
  # constants need no speed
  set inputs 0
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs == 0} continue
  lappend candidates [list $net $driver $sinks]
}

# each run gets its own height in the half of the core that holds the median of its sinks, and the runs of a
# half spread evenly over it in the order of their drivers' height. at their sinks' median, the broadcast and
# pass-through runs shared the top 50 um of the row, and global routing led them through it in steps, at twice
# the wire
set band_low [expr {[$core yMin] + $band_margin * $dbu}]
set band_high [expr {[$core yMax] - $band_margin * $dbu - [$master getHeight]}]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halves {}
foreach candidate $candidates {
  set ys {}
  foreach iterm [lindex $candidate 2] {
    lappend ys [lindex [fsc_pin_point $iterm] 1]
  }
  set driver_y [lindex [fsc_pin_point [lindex $candidate 1]] 1]
  dict lappend halves [expr {[fsc_median $ys] >= $band_middle}] [list $driver_y [lindex $candidate 0]]
}
set heights {}
dict for {upper members} $halves {
  set low [expr {$upper ? $band_middle : $band_low}]
  set high [expr {$upper ? $band_high : $band_middle}]
  set index 0
  foreach item [lsort -integer -index 0 $members] {
    dict set heights [lindex $item 1] [expr {round($low + ($high - $low) * ($index + 0.5) / [llength $members])}]
    incr index
  }
}

set clearance [expr {$end_clearance * $dbu}]
set repeaters 0
set nets 0
foreach candidate $candidates {
  lassign $candidate net driver sinks
  set height [dict get $heights $net]
  lassign [fsc_pin_point $driver] driver_x
  set west {}
  set east {}
  foreach iterm $sinks {
    lassign [fsc_pin_point $iterm] x y
    if {$x < $driver_x} {
      lappend west [list $iterm $x $y]
    } else {
      lappend east [list $iterm $x $y]
    }
  }
  set added 0
  foreach side [list $west $east] direction {-1 1} side_name {w e} {
    if {![llength $side]} continue
    set far [expr {$direction > 0 ? -1e12 : 1e12}]
    foreach sink $side {
      set x [lindex $sink 1]
      set far [expr {$direction > 0 ? max($far, $x) : min($far, $x)}]
    }
    set stops {}
    foreach centre $channels {
      if {$direction > 0 && $centre > $driver_x + $clearance && $centre < $far - $clearance} {
        lappend stops $centre
      } elseif {$direction < 0 && $centre < $driver_x - $clearance && $centre > $far + $clearance} {
        lappend stops $centre
      }
    }
    if {$direction < 0} {
      set stops [lreverse $stops]
    }
    if {[llength $stops]} {
      incr added [fsc_chain $block $master $tap [$net getName] $side_name $driver_x $side $stops $height]
    }
  }
  if {$added} {
    incr repeaters $added
    incr nets
  }
}
utl::info FLW 981 "$repeaters repeaters on $nets nets across the slice row"
