# nets across the slice row get a repeater in each channel that they pass, and each slice pin takes its tap
# from the channel on the driver's side. left to the repairs, these nets got small buffers in series,
# and the broadcast missed slice 7 by 120 ps.
# FSC_REPEATER_KIND, a setting of the speed grade: buffer, or inverter, whose stage across a channel is shorter.
# with inverters, a tap or a run's end on an inverted net takes an inverter for a buffer
set repeater_kind [expr {[info exists ::env(FSC_REPEATER_KIND)] ? $::env(FSC_REPEATER_KIND) : "buffer"}]
if {$repeater_kind eq "inverter"} {
  set repeater_master INVx13_ASAP7_75t_SL
} elseif {$repeater_kind eq "buffer"} {
  set repeater_master BUFx16f_ASAP7_75t_SL
} else {
  utl::error FLW 982 "FSC_REPEATER_KIND is $repeater_kind, not buffer or inverter"
}
set tap_master BUFx6f_ASAP7_75t_SL
set tap_inverter_master INVx6_ASAP7_75t_SL
set long_span 100.0
set long_fanout 32
set end_clearance 20.0
set driver_clearance 5.0
# the slices' outputs and the up chain leave the south edge, and the taps reach the slices' north pins
set south_band 30.0
set north_band 25.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_master]
set tap [[ord::get_db] findMaster $tap_master]
set tap_inverter [[ord::get_db] findMaster $tap_inverter_master]
if {$master eq "NULL" || $tap eq "NULL" || $tap_inverter eq "NULL"} {
  utl::error FLW 980 "no master $repeater_master, $tap_master or $tap_inverter_master"
}
set inverting [expr {$repeater_kind eq "inverter"}]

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


# one chain from the driver towards one side, each sink on the last repeater before it. the sinks of a
# channel hang on a tap buffer there, so that each repeater drives only the next one. with the slices' pins
# on the repeaters, repair added two buffers a channel for the load, 100 ps a channel at global route.
# inverting repeaters alternate the polarity of the run's nets: the taps and the run's end restore it
proc fsc_chain {block master tap_master tap_inverter_master inverting net_name side_name driver_x sinks stops y} {
  set upstream [[lindex $sinks 0 0] getNet]
  set origin $upstream
  set previous ""
  set count 0
  # whether upstream carries the driver's value inverted
  set inverted 0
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
        set tap [odb::dbInst_create $block [expr {$inverted ? $tap_inverter_master : $tap_master}] \
          "[$previous getName]_tap"]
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
      set inverted [expr {$inverting ? !$inverted : 0}]
      incr count
    }
  }

  # the sinks beyond the last repeater, on an inverted net, hang on an inverter beside it
  if {$inverted} {
    set ends {}
    foreach term [concat [$upstream getITerms] [$upstream getBTerms]] {
      if {[string match *dbBTerm* $term] || [$term isInputSignal]} {
        lappend ends $term
      }
    }
    set fix [odb::dbInst_create $block $tap_inverter_master "[$previous getName]_end"]
    set fix_net [odb::dbNet_create $block "[$previous getName]_end_net"]
    [$fix findITerm A] connect $upstream
    [$fix findITerm Y] connect $fix_net
    $fix setLocation {*}[$previous getLocation]
    $fix setPlacementStatus PLACED
    foreach term $ends {
      $term disconnect
      $term connect $fix_net
    }
  }

  # an output port keeps the net of its own name. left on the driver's net, that name made the port
  # buffering step join the port's buffer to the wrong net and close a loop through the repeaters
  foreach sink $sinks {
    set term [lindex $sink 0]
    if {[string match *dbBTerm* $term] && [$term getNet] ne $origin && [$origin getName] eq [$term getName]} {
      set name [$origin getName]
      regsub -all {[^A-Za-z0-9_]} "${name}_source" _ source_name
      $origin rename $source_name
      [$term getNet] rename $name
    }
  }
  return $count
}

# a port takes the place of the driver or of a sink, so that the scan ports' runs to the far slices are repeated too
proc fsc_candidates {block span fanout} {
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 1} continue
    if {[[$net getTermBBox] dx] <= $span} continue
    set driver ""
    set sinks {}
    set clock 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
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
    if {$clock || $driver eq "" || ![llength $sinks]} continue
    # a net of more sinks qualifies by its far ones: the synchronous reset reaches 202 sinks beside its driver in
    # the west region and the up stages in the seven channels. left to the repairs, its run to stage 7 took seven
    # x6 buffers of 70 ps each, and the fast grade missed by 66 ps there after the tree
    if {[llength $sinks] > $fanout} {
      set driver_x [lindex [fsc_pin_point $driver] 0]
      set far 0
      foreach sink $sinks {
        if {abs([lindex [fsc_pin_point $sink] 0] - $driver_x) > $span} {
          incr far
        }
      }
      if {$far == 0 || $far > $fanout} continue
    }
    # constants need no speed
    if {[string match *dbITerm* $driver]} {
      set inputs 0
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 0} continue
    }
    lappend candidates [list $net $driver $sinks]
  }
  return $candidates
}

# an inverter or buffer that drives a run moves to the register or port before it, which global placement
# left where the design's pins put it, and the runs are then found again. global placement piled the
# pass-through's inverters at the foot of their fence, so that the runs took no order, and the valid ran
# 150 um through six buffers to reach its first repeater. the scan inputs' buffers stood halfway along the row
proc fsc_follow_source {driver core} {
  if {![string match *dbITerm* $driver]} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} return
  set net [[lindex $inputs 0] getNet]
  if {$net eq "NULL"} return
  set point {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] \
      [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set point [[$iterm getInst] getLocation]
    }
  }
  if {[llength $point]} {
    $inst setLocation {*}$point
  }
}

foreach candidate [fsc_candidates $block [expr {$long_span * $dbu}] $long_fanout] {
  fsc_follow_source [lindex $candidate 1] $core
}
set candidates [fsc_candidates $block [expr {$long_span * $dbu}] $long_fanout]

# the stops of each run: the channel centres between its driver and its farthest sink on each side. the far end
# keeps a clearance, and the driver's end a small one, so that a register at the east edge of the west region
# still gets its first repeater there
set clearance [expr {$end_clearance * $dbu}]
set near [expr {$driver_clearance * $dbu}]
set runs {}
foreach candidate $candidates {
  lassign $candidate net driver sinks
  lassign [fsc_pin_point $driver] driver_x driver_y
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
  set sides {}
  foreach side [list $west $east] direction {-1 1} side_name {w e} {
    if {![llength $side]} continue
    set far [expr {$direction > 0 ? -1e12 : 1e12}]
    foreach sink $side {
      set x [lindex $sink 1]
      set far [expr {$direction > 0 ? max($far, $x) : min($far, $x)}]
    }
    set stops {}
    foreach centre $channels {
      if {$direction > 0 && $centre > $driver_x + $near && $centre < $far - $clearance} {
        lappend stops $centre
      } elseif {$direction < 0 && $centre < $driver_x - $near && $centre > $far + $clearance} {
        lappend stops $centre
      }
    }
    if {$direction < 0} {
      set stops [lreverse $stops]
    }
    if {[llength $stops]} {
      lappend sides [list $side_name $driver_x $side $stops]
    }
  }
  if {[llength $sides]} {
    lappend runs [list $net $driver_y $sides]
  }
}

# each run that gets repeaters takes a height of its own, and the runs spread evenly between the south and north
# bands in the order of their drivers' height, so that the pass-through, whose entry closes the west edge, takes the south
# and the broadcast and command runs, launched above stage 0, the north. nets that cross one slice alone get no
# repeater and keep the router's height.
# at their sinks' median, the broadcast and pass-through runs shared the top 50 um of the row, and global
# routing led them through it in steps, at twice the wire. spread over the half that held their sinks' median,
# with the nets that get no repeater counted in, the pass-through took the south 60 um and went 20% over the
# router's capacity there
set band_low [expr {[$core yMin] + $south_band * $dbu}]
set band_high [expr {[$core yMax] - $north_band * $dbu - [$master getHeight]}]
set index 0
set repeaters 0
set nets 0
foreach run [lsort -integer -index 1 $runs] {
  lassign $run net driver_y sides
  set height [expr {round($band_low + ($band_high - $band_low) * ($index + 0.5) / [llength $runs])}]
  incr index
  foreach side $sides {
    lassign $side side_name driver_x sinks stops
    incr repeaters [fsc_chain $block $master $tap $tap_inverter $inverting [$net getName] $side_name $driver_x $sinks \
      $stops $height]
  }
  incr nets
}
utl::info FLW 981 "$repeaters repeaters on $nets nets across the slice row"
