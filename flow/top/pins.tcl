set pin_layers {M4 M6}
set pin_depth 0.3
# no pins near the core corners
set corner_keepout 2.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# bus groups from north to south, each in bit order
# the scan inputs lead, since the slices take them on their north edge. the pass-through entry closes the
# edge, so that the link and its exit run in the south half of the row, below the broadcast and command
# runs and their taps to the slices' north pins. with the entry high on the edge, all the long runs shared
# the north half, which went 30% over the router's capacity above the slices while the south half stood empty
set west_order {
  test_mode scan_en scan_in
  depth_tdata depth_tvalid depth_tready depth_tuser depth_tlast
  clk rst_n
  m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awvalid m_axi_awready
  m_axi_wdata m_axi_wlast m_axi_wvalid m_axi_wready
  m_axi_bid m_axi_bresp m_axi_bvalid m_axi_bready
  m_axi_arid m_axi_araddr m_axi_arlen m_axi_arvalid m_axi_arready
  m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready
  hclk hresetn
  ahb_hsel ahb_hwrite ahb_hready ahb_haddr ahb_htrans ahb_hsize ahb_hburst ahb_hprot
  ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp irq
  scan_out
  pt_in_data pt_in_valid pt_in_sb pt_in_credit
}
set east_order {pt_out_data pt_out_valid pt_out_sb pt_out_credit}

proc fsc_bus_ports {block order} {
  set by_bus {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit 0
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
    }
    dict lappend by_bus $bus [list $bit $name]
  }
  set names {}
  foreach bus $order {
    if {![dict exists $by_bus $bus]} {
      utl::error FLW 950 "no port $bus"
    }
    foreach item [lsort -integer -index 0 [dict get $by_bus $bus]] {
      lappend names [lindex $item 1]
    }
    dict unset by_bus $bus
  }
  return [list $names [dict keys $by_bus]]
}

lassign [fsc_bus_ports $block [concat $west_order $east_order]] all_names unplaced
if {[llength $unplaced]} {
  utl::error FLW 951 "ports without a place on an edge: $unplaced"
}
set east_count 0
foreach bus $east_order {
  incr east_count [llength [lsearch -all -glob $all_names "$bus*"]]
}
set west_names [lrange $all_names 0 end-$east_count]
set east_names [lrange $all_names end-[expr {$east_count - 1}] end]

# pins alternate between the layers and share the span evenly, from north to south
proc fsc_place_edge {names x top bottom layers depth} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {double($top - $bottom) / $count}]
  set last {}
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set y [expr {round($top - ($index + 0.5) * $step)}]
    set position [lsearch -bisect -integer -sorted $tracks $y]
    if {[dict exists $last $layer_name] && $position >= [dict get $last $layer_name]} {
      set position [expr {[dict get $last $layer_name] - 1}]
    }
    if {$position < 0 || [lindex $tracks $position] < $bottom} {
      utl::error FLW 952 "no track left on $layer_name for $name"
    }
    dict set last $layer_name $position
    set width [expr {double([$layer getWidth]) / $dbu}]
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] [expr {double([lindex $tracks $position]) / $dbu}]] \
      -pin_size [list $depth $width] -force_to_die_boundary
    incr index
  }
}

set keepout [expr {round($corner_keepout * $dbu)}]
set top [expr {[$core yMax] - $keepout}]
set bottom [expr {[$core yMin] + $keepout}]
fsc_place_edge $west_names [$die xMin] $top $bottom $pin_layers $pin_depth

# the exit group faces the entry group, so that the link runs straight east
set entry_first [lsearch -glob $west_names pt_in_*]
set entry_last [lindex [lsearch -all -glob $west_names pt_in_*] end]
set west_step [expr {double($top - $bottom) / [llength $west_names]}]
fsc_place_edge $east_names [$die xMax] [expr {round($top - $entry_first * $west_step)}] \
  [expr {round($top - ($entry_last + 1) * $west_step)}] $pin_layers $pin_depth
utl::info FLW 953 "pins: [llength $west_names] west, [llength $east_names] east"
