# the stock step repairs timing right after this script without barring any cell
set_dont_use $::env(DONT_USE_CELLS)

# the stock step starts from a planned utilization, and this outline replaces it: the specification's
# outline at 54% (Floorplan, Slice size). the core is 1833 sites by 731 rows (98.982 x 197.370 um)
set die_width 100.062
set die_height 200.07
set margin_x 0.54
set margin_y 1.35
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# macros by master
proc fsc_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no instance of $master"
  }
  return [lsort -dictionary $found]
}

proc fsc_macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# a column stacked up from the core's south edge, flush with it, since rows under 14 um
# beside a macro get no taps. returns the top of the column.
# a fakeram's lowest pin lies 0.048 um above its edge, and M4 wants 0.072 from the wide
# obstruction of the macro below. a gap of one row cured that, but its few tracks then
# trapped wires (router violations between the banks), so stacked macros stand four rows apart
set stack_gap 1.08
proc fsc_place_column {master x y top orientation gap} {
  lassign [fsc_macro_size $master] width height
  foreach name [fsc_macros $master] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $height + $gap}]
  }
  set y [expr {$y - $gap}]
  if {$y > $top} {
    utl::error FLW 902 "column of $master ends at $y, above the core"
  }
  return $y
}

# frame banks on the west edge, mirrored so that their pins face east
lassign [fsc_macro_size fakeram_256x64] frame_width
set frame_top [fsc_place_column fakeram_256x64 $core_llx $core_lly $core_ury MY $stack_gap]
set frame_pins [expr {$core_llx + $frame_width}]

# voxel banks on the east edge, pins facing west as drawn
lassign [fsc_macro_size fakeram_256x128] voxel_width
set voxel_pins [expr {$core_urx - $voxel_width}]
set voxel_top [fsc_place_column fakeram_256x128 $voxel_pins $core_lly $core_ury R0 $stack_gap]

# soft bands in front of the macro pins keep global placement out, so that hold buffers
# and pin access find room there later. a hard band would fail detailed placement on its taps.
set band_gap 2.0
set band_width 4.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach box [list \
    [list [expr {$frame_pins + $band_gap}] $core_lly [expr {$frame_pins + $band_gap + $band_width}] $frame_top] \
    [list [expr {$voxel_pins - $band_gap - $band_width}] $core_lly [expr {$voxel_pins - $band_gap}] $voxel_top]] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
