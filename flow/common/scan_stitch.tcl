# FSC_SCAN_CHAINS maps each clock port to its chain numbers, such as {clk {0 1 2 3}}
set chains_by_clock $::env(FSC_SCAN_CHAINS)
set scan_in_port scan_in
set scan_out_port scan_out
# first stages of the two-flop synchronizers, which no chain may end on
set first_stage {*.meta*}
set port_buffer BUFx2_ASAP7_75t_R
set band_height 5.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fsc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc fsc_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [fsc_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc fsc_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# strips of equal count from west to east, each walked north to south in bands that turn at each end
proc fsc_split {flops count band} {
  set placed {}
  foreach inst $flops {
    lassign [fsc_center $inst] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set keyed {}
    foreach item [lrange $placed $first $last] {
      lassign $item x y inst
      set row [expr {-int(floor($y / $band))}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $across $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend chains [lmap item $ordered {lindex $item 2}]
  }
  return $chains
}

# moves the last flop that is no synchronizer's first stage to the end
proc fsc_mend_end {chain pattern} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $chain $index] getName]]} {
      set tail [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $tail]]
    }
  }
  utl::error FLW 930 "every flop of a chain is a synchronizer's first stage"
}

proc fsc_place_beside {inst bterm block} {
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  $inst setLocation \
    [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $inst setPlacementStatus PLACED
}

proc fsc_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 931 "net $name exists already"
  }
  return $net
}

# flops by clock port
set by_clock {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [fsc_clock_root $clock_net]}]
  if {![dict exists $chains_by_clock $root]} {
    utl::error FLW 932 "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend by_clock $root $inst
}

set bufferable [$db findMaster $port_buffer]
dict for {clock numbers} $chains_by_clock {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 933 "no scan flop on clock $clock"
  }
  set chains [fsc_split [dict get $by_clock $clock] [llength $numbers] [expr {$band_height * $dbu}]]
  foreach number $numbers chain $chains {
    set chain [fsc_mend_end $chain $first_stage]
    set in_term [$block findBTerm "${scan_in_port}\[$number\]"]
    set out_term [$block findBTerm "${scan_out_port}\[$number\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 934 "no scan ports for chain $number"
    }

    # input buffer beside the port, since the port net had no loads to buffer before
    set in_net [$in_term getNet]
    set buffer [odb::dbInst_create $block $bufferable "scan_in_buffer_$number"]
    [$buffer findITerm A] connect $in_net
    set previous [fsc_new_net $block "scan_in_buffered_$number"]
    [$buffer findITerm Y] connect $previous
    fsc_place_beside $buffer $in_term $block

    set link 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [fsc_new_net $block "scan_link_${number}_$link"]
        [$inst findITerm QN] connect $previous
      }
      incr link
    }

    # the output port is fed by a tie cell, perhaps through its port buffer
    set out_net [$out_term getNet]
    set driver [fsc_driver $out_net]
    set sink ""
    set tie_net $out_net
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set tie_net [$sink getNet]
    }
    set tie [expr {$tie_net eq "NULL" ? "NULL" : [fsc_driver $tie_net]}]
    if {$tie ne "NULL" && ![regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 935 "${scan_out_port}\[$number\] is driven by [[$tie getInst] getName], not a tie cell"
    }
    if {$sink ne ""} {
      $sink disconnect
      $sink connect $previous
    } else {
      set buffer [odb::dbInst_create $block $bufferable "scan_out_buffer_$number"]
      set buffered [fsc_new_net $block "scan_out_buffered_$number"]
      $out_term disconnect
      $out_term connect $buffered
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $buffered
      fsc_place_beside $buffer $out_term $block
    }
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 936 "scan chain $number on $clock: [llength $chain] flops"
  }
}

# the new buffers take their supplies from the grid's rules
global_connect
