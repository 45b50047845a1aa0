# nets across the slice row get a repeater in each channel that they pass, and each slice pin takes its tap
# from the repeater on the driver's side. left to the repairs, these nets got small buffers in series,
# and the broadcast missed slice 7 by 120 ps.
set repeater_master BUFx12f_ASAP7_75t_R
set long_span 100.0
set long_fanout 32
set end_clearance 20.0
set band_margin 2.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_master]
if {$master eq "NULL"} {
  utl::error FLW 980 "no master $repeater_master"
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

# one chain from the driver towards one side, each sink on the last repeater before it
proc fsc_chain {block master net_name side_name driver_x sinks stops y} {
  set upstream [[lindex $sinks 0 0] getNet]
  set count 0
  foreach stop $stops {
    set name "repeater_${net_name}_${side_name}$count"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($stop)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach sink $sinks {
      lassign $sink iterm x
      set beyond [expr {$driver_x < $stop ? $x > $stop : $x < $stop}]
      if {$beyond} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set upstream $net
    incr count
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

# each net runs at its own height, in the order of its sinks' median height, spread over the whole core.
# at that median, the broadcast and pass-through runs shared the top 50 um of the row, global routing
# detoured them there by up to 150 um a channel, and setup fell to -570 ps
set band_low [expr {[$core yMin] + $band_margin * $dbu}]
set band_high [expr {[$core yMax] - $band_margin * $dbu - [$master getHeight]}]
set ordered {}
foreach candidate $candidates {
  set ys {}
  foreach iterm [lindex $candidate 2] {
    lappend ys [lindex [fsc_pin_point $iterm] 1]
  }
  lappend ordered [list [fsc_median $ys] [lindex $candidate 0]]
}
set heights {}
set index 0
foreach item [lsort -integer -index 0 $ordered] {
  dict set heights [lindex $item 1] \
    [expr {round($band_low + ($band_high - $band_low) * ($index + 0.5) / [llength $ordered])}]
  incr index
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
      incr added [fsc_chain $block $master [$net getName] $side_name $driver_x $side $stops $height]
    }
  }
  if {$added} {
    incr repeaters $added
    incr nets
  }
}
utl::info FLW 981 "$repeaters repeaters on $nets nets across the slice row"
