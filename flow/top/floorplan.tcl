# the stock step starts from a planned utilization, and this outline replaces it
set west_width 80.0
set channel_width 12.0
set east_width 12.0
set edge_gap 4.0
set margin_x 0.864
set margin_y 1.35
# slice origins sit on both the M5 track pitch and the site width, so that the slices' M5 pins meet the top's tracks
set grid_x 0.432
set row_height 0.27

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fsc_snap {value step} {
  expr {round($value / $step) * $step}
}

proc fsc_snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc fsc_um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# slices in order of their index
set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    if {![[$inst getMaster] isBlock]} {
      utl::error FLW 940 "[$inst getName] is no block"
    }
    lappend slices [list $index $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
set slice_count [llength $slices]
if {$slice_count == 0} {
  utl::error FLW 941 "no instance u_slice*"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# outline
set slice_left [fsc_snap $west_width $grid_x]
set slice_pitch [fsc_snap_up [expr {$slice_width + $channel_width}] $grid_x]
set slice_xs {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend slice_xs [expr {$slice_left + $index * $slice_pitch}]
}
set slices_right [expr {[lindex $slice_xs end] + $slice_width}]
set die_width [fsc_snap_up [expr {$slices_right + $east_width}] $grid_x]
set die_height [expr {$slice_height + 2 * $edge_gap}]
set core_rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
utl::info FLW 942 [format "die %.3f x %.3f um, slices %.3f x %.3f um" \
  $die_width $die_height $slice_width $slice_height]

# slices in one row, west to east
set slice_y [expr {$core_lly + [fsc_snap [expr {($core_ury - $core_lly - $slice_height) / 2}] $row_height]}]
foreach inst $slices x $slice_xs {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ports
source [file join [file dirname [info script]] pins.tcl]

# fences
# a flat netlist names only the registers after their module, so each fence also takes the logic that feeds nothing else.
# buffers and inverters stay free, because the repairs move them along their nets whatever fence they are in
proc fsc_owned_logic {members} {
  set owned {}
  foreach inst $members {
    dict set owned $inst 1
  }
  set frontier $members
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach driver_term [$net getITerms] {
          if {![$driver_term isOutputSignal]} continue
          set driver [$driver_term getInst]
          set master [$driver getMaster]
          if {[dict exists $owned $driver] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
          set inputs 0
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              incr inputs
            }
          }
          if {$inputs < 2} continue
          set sole 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} {
              set sole 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $owned [$load getInst]]} {
                set sole 0
              }
            }
          }
          if {$sole} {
            dict set owned $driver 1
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  dict keys $owned
}

proc fsc_fence {name box pattern} {
  set block [ord::get_db_block]
  set named {}
  foreach inst [$block getInsts] {
    foreach one $pattern {
      if {[string match $one [$inst getName]]} {
        lappend named $inst
        break
      }
    }
  }
  if {![llength $named]} {
    utl::error FLW 943 "no cell matches $pattern"
  }
  set members [fsc_owned_logic $named]
  # and the inverters behind them, since the scan flops have QN alone. placed freely, a broadcast
  # register's inverter went to the east end of the row, and the bit ran there and back
  foreach inst $named {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set follower [$load getInst]
        if {[regexp {^INV} [[$follower getMaster] getName]] && [lsearch -exact $members $follower] < 0} {
          lappend members $follower
        }
      }
    }
  }
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [fsc_um $x1] [fsc_um $y1] [fsc_um $x2] [fsc_um $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    odb::dbBoolProperty_create $inst fsc_fenced 1
  }
  utl::info FLW 944 [format "%s: %d named and %d more cells in %.2f %.2f %.2f %.2f" \
    $name [llength $named] [expr {[llength $members] - [llength $named]}] {*}$box]
}

# span of ports along an edge
proc fsc_port_span {pattern margin low high} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $ys]} {
    utl::error FLW 945 "no port matches $pattern"
  }
  set ys [lsort -integer $ys]
  list [expr {max($low, double([lindex $ys 0]) / $dbu - $margin)}] \
    [expr {min($high, double([lindex $ys end]) / $dbu + $margin)}]
}

# up-chain stage k west of slice k
# the stages keep to the south half of a channel, because the slice outputs leave the south edge
# and the broadcast taps need the north half
set stage_top [expr {$core_lly + ($core_ury - $core_lly) / 2}]
foreach inst $slices x $slice_xs {
  regexp {^u_slice(\d+)$} [$inst getName] -> index
  fsc_fence up_stage$index [list [expr {$x - $channel_width}] $core_lly $x $stage_top] "u_up_stage$index\[./\]*"
}

# pass-through stages at their pins
# each fence stops short of the die edge, which is left to the port buffers
set buffer_room 2.0
set pass_depth 10.0
set broadcast_depth 20.0
lassign [fsc_port_span pt_in_* 2.0 $core_lly $core_ury] low high
fsc_fence pass_west [list [expr {$core_llx + $buffer_room}] $low \
  [expr {$core_llx + $buffer_room + $pass_depth}] $high] {u_pt_west[./]*}
lassign [fsc_port_span pt_out_* 2.0 $core_lly $core_ury] low high
fsc_fence pass_east [list $slices_right $low [expr {$core_urx - $buffer_room}] $high] {u_pt_east[./]*}

# clk reset synchronizer at its pin
# rst_n is bounded from the pin without the capture latency, while its input delay counts from the tree's
# mean arrival, so the path to the first stage keeps only the period less that latency.
# placed freely, the pair went 400 um east, towards the reset's loads
lassign [fsc_port_span rst_n 3.0 $core_lly $core_ury] low high
fsc_fence clk_reset [list [expr {$core_llx + $buffer_room}] $low [expr {$core_llx + $buffer_room + 6.0}] $high] \
  {u_clk_reset_sync[./]*}

# broadcast launch registers at the east edge of the west region, above stage 0. they face their loads over
# the whole row, and placed freely they went out into it, so that their own enable paths ran out and back
fsc_fence broadcast [list [expr {$slice_left - $broadcast_depth}] $stage_top $slice_left $core_ury] \
  {u_ingress.dn_beat_* u_command_launch.dn_cmd_* slice_rst* u_list_writer.up_hold*}

# frame control beside the broadcast registers, which it starts. placed freely, the gates that join the slices'
# ready flags went out along the row, and the flags' path to the state register crossed it twice
fsc_fence frame_control [list [expr {$slice_left - $broadcast_depth - 20.0}] $stage_top \
  [expr {$slice_left - $broadcast_depth}] $core_ury] {u_frame_control[./]*}

# the one- and two-row slivers between each slice and the core edge are fed only from the channels' straps,
# so they hold no logic
foreach x $slice_xs {
  foreach span [list [list $core_lly $slice_y] [list [expr {$slice_y + $slice_height}] $core_ury]] {
    lassign $span y1 y2
    if {$y2 > $y1} {
      odb::dbBlockage_create $block [fsc_um $x] [fsc_um $y1] [fsc_um [expr {$x + $slice_width}]] [fsc_um $y2]
    }
  }
}

# in global placement, all logic outside the fences stays in the west region, and global_place.tcl then opens
# the channels' north halves and the east strip for the repeaters. left open, they took logic of the west region
# that faced the slices (the pass-through's inverters, status and broadcast registers), whose own paths then
# ran out along the row and back, and global routing overflowed in channel 1
set guards {}
foreach left [lrange $slice_xs 0 end-1] right [lrange $slice_xs 1 end] {
  lappend guards [list [expr {$left + $slice_width}] $stage_top $right $core_ury]
}
lassign [fsc_port_span pt_out_* 2.0 $core_lly $core_ury] east_low east_high
lappend guards [list $slices_right $core_lly $core_urx $east_low] [list $slices_right $east_high $core_urx $core_ury]
foreach box $guards {
  lassign $box x1 y1 x2 y2
  set guard [odb::dbBlockage_create $block [fsc_um $x1] [fsc_um $y1] [fsc_um $x2] [fsc_um $y2]]
  odb::dbBoolProperty_create $guard fsc_channel_guard 1
}
