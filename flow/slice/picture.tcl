foreach lef $::env(FSC_LEFS) {
  read_lef $lef
}
read_def $::env(FSC_DEF)

# wires and obstructions are left out, so that the cells show. M4 stays for the SRAMs' supply rails
# and pins, and the cells' own pins on M1 are hidden with the rest
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq "M4"} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
foreach control {
  Nets/Signal Nets/Power Nets/Ground Nets/Clock
  Misc/Instances/Names Misc/Instances/Blockages Blockages/Placement
  {Instances/Physical/Fill cell} Instances/Physical/Welltap
} {
  lappend options -display_option [list $control false]
}

# cells narrower than a few pixels are not drawn, so the picture is made large and scaled down after
save_image -width 2400 {*}$options $::env(FSC_IMAGE)
