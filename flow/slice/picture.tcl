foreach lef $::env(FSC_LEFS) {
  read_lef $lef
}
read_def $::env(FSC_DEF)

# the M1 and M2 rails would cover the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FSC_IMAGE)
