foreach lef $::env(FSC_LEFS) {
  read_lef $lef
}
read_def $::env(FSC_DEF)

# supply straps hide the cells, which show only at this width
save_image -width 6000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FSC_IMAGE)
