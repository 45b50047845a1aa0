set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]
set step [expr {[info exists ::env(FSC_FLAT_STEP)] ? $::env(FSC_FLAT_STEP) : "timing"}]
set slice_count 8

proc fsc_stop {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc fsc_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fsc_stop "$name is not set"
  }
  return $::env($name)
}

proc fsc_file {name} {
  set path [fsc_env $name]
  if {![file readable $path]} {
    fsc_stop "$name: no file $path"
  }
  return $path
}

proc fsc_ps {value} {
  format %.1f $value
}

# layout step: the top's netlist, its wire estimate and the repeater census, from its DEF
if {$step eq "layout"} {
  set database [expr {[info exists ::env(FSC_TOP_DB)] ? $::env(FSC_TOP_DB) : ""}]
  if {$database ne ""} {
    read_db [fsc_file FSC_TOP_DB]
  } else {
    foreach lef [fsc_env FSC_LEFS] {
      read_lef $lef
    }
  }
  foreach lib [fsc_env FSC_LIBS] {
    read_liberty $lib
  }
  if {$database eq ""} {
    read_def [fsc_file FSC_TOP_DEF]
  }

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # regions from west to east: the west region, the seven channels and the east strip
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  if {[llength $spans] != $slice_count} {
    fsc_stop "the top's DEF holds [llength $spans] blocks, not $slice_count slices"
  }
  set spans [lsort -integer -index 0 $spans]

  proc fsc_region {x spans} {
    set region 0
    foreach span $spans {
      if {$x >= [lindex $span 1]} {
        incr region
      }
    }
    return $region
  }

  # a repeater belongs to the bus of the cell that starts its chain, past any buffers and inverters before it
  proc fsc_chain_source {inst} {
    set pin ""
    for {set seen 0} {$seen < 40} {incr seen} {
      set master [[$inst getMaster] getName]
      if {![string match repeater_* [$inst getName]] && ![regexp {^(BUF|INV|HB)} $master]} break
      set net [[$inst findITerm A] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set bterms [$net getBTerms]
        return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
      }
      set inst [$driver getInst]
      set pin [[$driver getMTerm] getName]
    }
    return "[$inst getName]/$pin"
  }

  # and to the bus of the pins at the end of its chain, past any buffers and inverters after it
  proc fsc_chain_sinks {inst} {
    set sinks {}
    set frontier [list $inst]
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
      set next {}
      foreach cell $frontier {
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set net [$output getNet]
          foreach bterm [$net getBTerms] {
            lappend sinks "port:[$bterm getName]"
          }
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match repeater_* [$load getName]] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
              lappend next $load
            } else {
              lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            }
          }
        }
      }
      set frontier $next
    }
    return $sinks
  }

  proc fsc_bus {source sinks} {
    foreach {pattern bus} {
      {u_slice*/dn_beat_*}           broadcast
      {u_slice*/dn_cmd_*}            commands
      {u_slice*/rst}                 reset
      {u_slice*/up_hold}             up_hold
      {u_slice*/up_taken}            up_taken
      {u_slice*/scan_*}              scan
      {u_slice*/clk}                 clock
      {u_slice*/slice_id*}           slice_id
      {u_pt_east.u_data_gate*/ENA}   pass_enable
      {u_pt_east.out_data*/D}        pass_forward
      {u_pt_east.out_sb*/D}          pass_forward
      {u_pt_east.out_valid*/D}       pass_forward
      {u_pt_west.out_credit*/D}      credit
      {u_up_stage*.hold*/D}          up_chain_hold
      {u_up_stage*/D}                up_chain
      {port:scan_out*}               scan
      {*/SI}                         scan
    } {
      foreach sink $sinks {
        if {[string match $pattern $sink]} {
          return $bus
        }
      }
    }
    foreach {pattern bus} {
      {u_ingress.dn_beat*}     broadcast
      {u_command_launch.*}     commands
      {u_pt_west.*}            pass_forward
      {u_pt_east.out_credit*}  credit
      {slice_rst*}             reset
      {u_slice*/st_*}          status
      {u_slice*/up_*}          up_chain
      {u_up_stage*}            up_chain
      {port:scan_*}            scan
    } {
      if {[string match $pattern $source]} {
        return $bus
      }
    }
    return other
  }

  # the bus of a net, from the start of its chain and the pins at its end
  proc fsc_net_bus {net} {
    set source ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match repeater_* [$inst getName]] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set source [fsc_chain_source $inst]
      } else {
        set source "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set sinks {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && $source eq ""} {
        set source "port:[$bterm getName]"
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks "port:[$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match repeater_* [$load getName]] || [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        set sinks [concat $sinks [fsc_chain_sinks $load]]
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    set bus [fsc_bus $source $sinks]
    if {$bus eq "other"} {
      set bus [fsc_bus [fsc_cone $net in] [fsc_cone $net out]]
    }
    return $bus
  }

  # the registers, ports and slice pins that a net reaches through logic, or that reach it. the up chain's
  # selection logic and the repairs' buffers between channels have no name of their own
  proc fsc_cone {net direction} {
    set found {}
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
          if {($direction eq "out") == ([$bterm getIoType] eq "OUTPUT")} {
            lappend found "port:[$bterm getName]"
          }
        }
        foreach iterm [$current getITerms] {
          if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
            if {$direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {$direction eq "in"} {
      return [expr {[llength $found] ? [lindex [lsort $found] 0] : ""}]
    }
    return $found
  }

  # the repeaters and taps, each with its bus
  set census [open [fsc_env FSC_REPEATERS] w]
  puts $census "repeater region x_um y_um bus source master"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match repeater_* $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set source [fsc_chain_source $inst]
    set bus [fsc_bus $source [fsc_chain_sinks $inst]]
    if {$bus eq "other"} {
      set bus [fsc_net_bus [[$inst findITerm Y] getNet]]
    }
    puts $census [format "%s %d %.2f %.2f %s %s %s" $name [fsc_region $x $spans] \
      [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}] $bus \
      [string map {" " _} $source] [[$inst getMaster] getName]]
  }
  close $census

  # routed wires by layer for every net that has a repeater or a slice pin or runs longer than a channel
  # repeater's span, with the height of its longest M6 segment, which carries the east-west run
  set long_span [expr {100.0 * $dbu}]
  set run_layer M6
  if {[info exists ::env(FSC_WIRES)] && $::env(FSC_WIRES) ne ""} {
    set wires [open $::env(FSC_WIRES) w]
    puts $wires "net bus span_um run_y_um run_um layers"
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set crossing [expr {[[$net getTermBBox] dx] > $long_span}]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || [string match repeater_* [[$iterm getInst] getName]]} {
          set crossing 1
          break
        }
      }
      if {!$crossing} continue
      set lengths {}
      set run 0
      set run_y 0
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set layer ""
      set last {}
      while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
          set layer [[$decoder getLayer] getName]
          set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [$decoder getPoint] 0 1]
          if {[llength $last] && $layer ne ""} {
            set dx [expr {abs([lindex $point 0] - [lindex $last 0])}]
            set dy [expr {abs([lindex $point 1] - [lindex $last 1])}]
            dict incr lengths $layer [expr {$dx + $dy}]
            if {$layer eq $run_layer && $dy == 0 && $dx > $run} {
              set run $dx
              set run_y [lindex $point 1]
            }
          }
          set last $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
          set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          set top [[$via getTopLayer] getName]
          set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
        }
      }
      odb::delete_dbWireDecoder $decoder
      set layers {}
      foreach layer [lsort [dict keys $lengths]] {
        lappend layers [format "%s:%.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
      }
      puts $wires [format "%s %s %.1f %.2f %.1f %s" [string map {" " _} [$net getName]] [fsc_net_bus $net] \
        [expr {double([[$net getTermBBox] dx]) / $dbu}] [expr {double($run_y) / $dbu}] [expr {double($run) / $dbu}] \
        [expr {[llength $layers] ? [join $layers ,] : "-"}]]
    }
    close $wires
  }

  # the platform's estimates where the top has no extraction yet, with the layers that the flow gives long nets.
  # a flow database after global routing is estimated along its routes
  if {[info exists ::env(FSC_TOP_ESTIMATE)] && $::env(FSC_TOP_ESTIMATE) ne ""} {
    source $root/flow/common/wire_rc.tcl
    if {[info exists ::env(FSC_LAYER_HOOK)] && $::env(FSC_LAYER_HOOK) ne ""} {
      source $::env(FSC_LAYER_HOOK)
    }
    set basis [expr {$database ne "" && [fsc_env FSC_TOP_WIRES] eq "global" ? "-global_routing" : "-placement"}]
    estimate_parasitics $basis -spef_file $::env(FSC_TOP_ESTIMATE)
  }
  # taps and other cells without function have no timing view
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [fsc_env FSC_TOP_NETLIST]
  puts "flat_timing: layout of [expr {$database ne "" ? $database : [fsc_env FSC_TOP_DEF]}] written"
  exit 0
}

# timing step: one mode and one corner
set mode [fsc_env FSC_MODE]
set corner [fsc_env FSC_CORNER]
set out [fsc_env FSC_FLAT_OUT]
set top_spef [fsc_file FSC_TOP_SPEF]
set slice_spef [fsc_file FSC_SLICE_SPEF]
set wires [fsc_env FSC_TOP_WIRES]
set tree [expr {[fsc_env FSC_TOP_TREE] == 1}]
file mkdir $out

foreach lib [fsc_env FSC_LIBS] {
  read_liberty $lib
}
read_verilog [fsc_file FSC_TOP_NETLIST]
read_verilog [fsc_file FSC_SLICE_NETLIST]
if {![link_design fsc_top]} {
  fsc_stop "fsc_top does not link"
}

# every slice must be its netlist, not an empty box
for {set index 0} {$index < $slice_count} {incr index} {
  set slice [get_cells -quiet u_slice$index]
  if {![llength $slice] || ![get_property $slice is_hierarchical]} {
    fsc_stop "u_slice$index is not linked to the slice's netlist"
  }
  set leaves [llength [get_cells -quiet u_slice$index/*]]
  if {$leaves < 1000} {
    fsc_stop "u_slice$index holds only $leaves cells"
  }
}
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend empty [get_full_name $cell]
  }
}
if {[llength $empty]} {
  fsc_stop "[llength $empty] cells have no timing view, such as [lrange $empty 0 4]"
}

# parasitics, the top's and one copy of the slice's for each instance
read_spef $top_spef
for {set index 0} {$index < $slice_count} {incr index} {
  read_spef -path u_slice$index $slice_spef
}

# clock arrival at a register, midway between early and late, as the port budgets count it
proc fsc_clock_arrival {pin {clock clk}} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# the top's sign-off sees the slices as blocks, so its port reference is the top register nearest the mean
# arrival of the top's own registers. the top's SDC calls this in place of at_mean_arrival here
proc fsc_port_reference {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    set view [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[string match fakeram* [get_property $view name]] || [get_property $view is_clock_gate]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    set arrival [fsc_clock_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals [list $pin $arrival]
    }
  }
  if {![llength $arrivals]} {
    fsc_stop "no register of the top's own on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $arrivals {
    list [expr {abs([lindex $item 1] - $mean)}] {*}$item
  }]] 0]
  lassign $nearest - pin arrival
  set ::fsc_reference($clock) [format "%s at %.1f, the mean of %d top registers %.1f" \
    [get_full_name $pin] $arrival [llength $arrivals] $mean]
  return [list -clock $clock -reference_pin $pin]
}

# constraints of the mode, with the slices' SRAM derate, which the top's own SDC has no use for
set ::clock_tree_built $tree
source $root/constraints/top/$mode.sdc
source $root/constraints/sram_derate.sdc
# before the top has a tree its clock reaches every register through one unbuffered net. the tree will balance
# the top's registers against the slices' own latency, so until then every clock stays ideal
if {$tree} {
  set_propagated_clock [all_clocks]
}
# set_load in the SDC came after the top's parasitics, which are read again for it
read_spef $top_spef

# annotation. a driver without loads (a full adder's spare carry) has nothing to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial 0
set listed {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated} $line]} {
    set section none
    continue
  }
  if {[regexp {Found (\d+) partially} $line -> count]} {
    set partial $count
    set section partial
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
  if {$loads == 0} {
    incr dangling
  } else {
    incr unannotated
    lappend listed $name
  }
}


set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property [get_property $cell liberty_cell] name]]} continue
  set level top
  regexp {^(u_slice\d+)/} $name -> level
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
  set arrival [fsc_clock_arrival $pin]
  if {$arrival ne ""} {
    dict lappend arrivals $level $arrival
  }
}
set level_means {}
dict for {level values} $arrivals {
  dict set level_means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# figures
set summary [open $out/summary.txt w]
proc fsc_say {channel text} {
  puts $text
  puts $channel $text
}

proc fsc_worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list "" "" ""]
  }
  set worst [lindex $ends 0]
  list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

lassign [fsc_worst max] setup_slack setup_start setup_end
lassign [fsc_worst min] hold_slack hold_start hold_end
with_output_to_variable tns_text {report_tns -digits 1}
regexp {([-0-9.]+)\s*$} [string trim $tns_text] -> setup_tns
set hold_tns 0.0
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
  set hold_tns [expr {$hold_tns + [get_property $end slack]}]
}

fsc_say $summary "run: [fsc_env FSC_RUN]"
fsc_say $summary "mode $mode corner $corner"
fsc_say $summary "top wires: [dict get {
  extracted "extracted from the routed layout"
  global "estimated along the global routes (set_wire_rc and layer values), no top SPEF yet"
  placement "estimated from the placement (set_wire_rc), no top SPEF yet"
} $wires]"
fsc_say $summary "clocks: [expr {$tree ? "propagated through the top's tree and the slices' trees" : "ideal, since the top has no tree yet"}]"
fsc_say $summary "unannotated drivers: $unannotated with loads, $dangling without loads, $partial partial"
fsc_say $summary "setup wns [fsc_ps $setup_slack] tns $setup_tns, worst $setup_start -> $setup_end"
fsc_say $summary "hold wns [fsc_ps $hold_slack] tns [fsc_ps $hold_tns], worst $hold_start -> $hold_end"
foreach clock {clk hclk} {
  if {[info exists ::fsc_reference($clock)]} {
    fsc_say $summary "port reference $clock: $::fsc_reference($clock)"
  }
}
foreach level [lsort [dict keys $level_means]] {
  set values [dict get $arrivals $level]
  fsc_say $summary [format "clock arrival %s: mean %.1f min %.1f max %.1f over %d registers" $level \
    [dict get $level_means $level] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# the worst 20 paths each way
with_output_to_variable text {report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1}
set file [open $out/setup_worst20.rpt w]
puts $file $text
close $file
with_output_to_variable text {report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1}
set file [open $out/hold_worst20.rpt w]
puts $file $text
close $file

# paths across the slice boundary, by port group and slice.
# for an input, the budget is the arrival at the first cell inside the slice against the slice's mean clock arrival.
# for an output, it is what is left of the cycle after the slice's pin, as its output delay counts it
set period [get_property [get_clocks clk] period]
set setup_uncertainty 30.0
set groups {
  in  broadcast {dn_beat_valid dn_beat_index* dn_beat_data*}
  in  commands  {dn_cmd_*}
  in  reset     {rst}
  in  up_hold   {up_hold}
  in  up_taken  {up_taken}
  in  scan_in   {scan_in*}
  in  scan_en   {scan_en}
  out up_word   {up_valid up_kind* up_tag* up_data*}
  out status    {st_ready st_done}
  out scan_out  {scan_out*}
}

# the worst path across the pins, and the point where it enters or leaves the slice. an output's path must end
# in the top, which leaves out the round trip from up_valid back to up_taken
set top_ends [all_outputs]
foreach cell [all_registers -edge_triggered] {
  if {![string match u_slice* [get_full_name $cell]]} {
    lappend top_ends $cell
  }
}

proc fsc_boundary_path {side through index direction} {
  if {$direction eq "out"} {
    set ends [find_timing_paths -path_delay $side -through $through -to $::top_ends -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay $side -through $through -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set crossing ""
  set was_inside ""
  foreach point [get_property $end points] {
    set inside [string match u_slice$index/* [get_full_name [get_property $point pin]]]
    if {$direction eq "in" && $inside && $was_inside eq "0" && $crossing eq ""} {
      set crossing $point
    }
    if {$direction eq "out" && !$inside && $was_inside eq "1"} {
      set crossing $previous
    }
    set was_inside $inside
    set previous $point
  }
  if {$crossing eq ""} {
    fsc_stop "the worst path through [get_full_name [lindex $through 0]] never crosses the slice's edge"
  }
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $crossing arrival]
}

set boundary [open $out/boundary.txt w]
puts $boundary "group slice setup_slack measured_budget hold_slack hold_arrival setup_start setup_end"
set budget_worst {}
foreach {direction group patterns} $groups {
  for {set index 0} {$index < $slice_count} {incr index} {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet u_slice$index/$pattern]]
    }
    if {![llength $pins]} {
      fsc_stop "no pin u_slice$index/$patterns"
    }
    set mean [dict get $level_means u_slice$index]
    set late [fsc_boundary_path max $pins $index $direction]
    set early [fsc_boundary_path min $pins $index $direction]
    if {$late eq ""} {
      puts $boundary [format "%s %d untimed" $group $index]
      continue
    }
    lassign $late slack start end arrival
    if {$direction eq "in"} {
      set budget [expr {$arrival - $mean}]
    } else {
      set budget [expr {$period - $setup_uncertainty + $mean - $arrival - $slack}]
    }
    set hold_slack ""
    set hold_arrival ""
    if {$early ne ""} {
      lassign $early hold_slack - - early_arrival
      set hold_arrival [expr {$early_arrival - $mean}]
    }
    puts $boundary [format "%s %d %.1f %.1f %s %s %s %s" $group $index $slack $budget \
      [expr {$hold_slack eq "" ? "-" : [fsc_ps $hold_slack]}] [expr {$hold_arrival eq "" ? "-" : [fsc_ps $hold_arrival]}] \
      $start $end]
    if {![dict exists $budget_worst $group] || $budget > [lindex [dict get $budget_worst $group] 0]} {
      dict set budget_worst $group [list $budget $index $slack]
    }
  }
}
close $boundary
dict for {group item} $budget_worst {
  lassign $item budget index slack
  fsc_say $summary [format "boundary %s: measured budget %.1f at u_slice%d, slack %.1f" $group $budget $index $slack]
}

# the pass-through: both stages each way, and the gate of the second data stage
proc fsc_regs {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set view [get_property $cell liberty_cell]
    if {[get_property $view is_sequential] && ![get_property $view is_clock_gate]} {
      lappend found $cell
    }
  }
  return $found
}

proc fsc_report_group {channel name from to} {
  if {![llength $from] || ![llength $to]} {
    fsc_stop "$name: nothing to time"
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fsc_stop "$name: no $side path"
    }
    set end [lindex $ends 0]
    fsc_say $channel [format "%s %s: slack %.1f, %s -> %s" $name [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

set west_data [fsc_regs {u_pt_west.out_data* u_pt_west.out_sb* u_pt_west.out_valid*}]
set east_data [fsc_regs {u_pt_east.out_data* u_pt_east.out_sb* u_pt_east.out_valid*}]
set east_credit [fsc_regs u_pt_east.out_credit*]
set west_credit [fsc_regs u_pt_west.out_credit*]
fsc_report_group $summary "pass-through forward" $west_data $east_data
fsc_report_group $summary "pass-through credit" $east_credit $west_credit
fsc_report_group $summary "pass-through stage-2 gate" [fsc_regs u_pt_west.out_valid*] \
  [get_pins {u_pt_east.u_data_gate.u_icg/ENA}]
set stage_words [fsc_regs {u_up_stage*.valid* u_up_stage*.kind* u_up_stage*.tag* u_up_stage*.data*}]
fsc_report_group $summary "up chain, stage to stage" $stage_words $stage_words
fsc_report_group $summary "up chain, hold to the stages" [fsc_regs {u_list_writer.* u_up_stage*.hold*}] [fsc_regs {u_up_stage*.hold*}]
fsc_report_group $summary "pass-through entry" [get_ports {pt_in_data* pt_in_valid pt_in_sb* pt_out_credit*}] \
  [concat $west_data $east_credit]
fsc_report_group $summary "pass-through exit" [concat $east_data $west_credit] \
  [get_ports {pt_out_data* pt_out_valid pt_out_sb* pt_in_credit*}]

# a full report of the worst path of each bus, for the bus plan
with_output_to_variable text {
  foreach {title from to} [list \
    "pass-through forward" $west_data $east_data \
    "pass-through credit" $east_credit $west_credit \
    "pass-through stage-2 gate" [fsc_regs u_pt_west.out_valid*] [get_pins {u_pt_east.u_data_gate.u_icg/ENA}] \
    "up chain, stage to stage" $stage_words $stage_words \
    "up chain, hold to the stages" [fsc_regs {u_list_writer.* u_up_stage*.hold*}] [fsc_regs {u_up_stage*.hold*}]] {
    puts "== $title"
    report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1
  }
  foreach {title pins} {
    "broadcast to u_slice7" {u_slice7/dn_beat_*}
    "commands to u_slice7" {u_slice7/dn_cmd_*}
    "reset to u_slice7" {u_slice7/rst}
    "up_hold to u_slice7" {u_slice7/up_hold}
    "up_taken to u_slice7" {u_slice7/up_taken}
  } {
    puts "== $title"
    report_checks -path_delay max -through [get_pins $pins] -fields {slew cap fanout} -digits 1
  }
  foreach {title pins} {
    "up word from u_slice7" {u_slice7/up_valid u_slice7/up_kind* u_slice7/up_tag* u_slice7/up_data*}
    "status from u_slice7" {u_slice7/st_*}
  } {
    puts "== $title"
    report_checks -path_delay max -through [get_pins $pins] -to $top_ends -fields {slew cap fanout} -digits 1
  }
}
set file [open $out/bus_paths.rpt w]
puts $file $text
close $file
close $summary

if {$unannotated} {
  puts "unannotated: $listed"
  fsc_stop "$unannotated drivers with loads have no parasitics, such as [lrange $listed 0 4]"
}
puts "flat_timing: done $mode $corner"
exit 0
