add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails and M5 straps in the top's own rows, M6 to M9 over the whole die, bumps on M9
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {5.112} -pitch {10.8} -offset {4.05}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {4.05}
add_pdn_stripe -grid {core} -layer {M9} -width {4.0} -spacing {1.4} -pitch {10.8} -offset {2.7}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# the stock V6 and V8 arrays break the spacing rules of the sign-off deck
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# slice supply pins are M5 straps, reached from the M6 straps above them
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {fsc_slice} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {slices} -layers {M5 M6}

# a pair of M6 straps along the slices' centre line, where the grid feeds each slice's M5 pins at their
# midpoints, at 0.6 um since M6 may be at most 0.64 um wide. with the regular straps alone the nearest VDD
# strap lay 3.9 um from those midpoints, and the top's drop reached 6.5% at the slices' centres
set slice_box ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_box [$inst getBBox]
    break
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_low [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
# the offset places a strap's centre
set centre [expr {double([$slice_box yMin] + [$slice_box yMax]) / 2 / $dbu}]
add_pdn_stripe -grid {core} -layer {M6} -width {0.6} -pitch {400.0} -nets {VDD} \
  -offset [expr {$centre - 0.5 - $core_low}]
add_pdn_stripe -grid {core} -layer {M6} -width {0.6} -pitch {400.0} -nets {VSS} \
  -offset [expr {$centre + 0.5 - $core_low}]
