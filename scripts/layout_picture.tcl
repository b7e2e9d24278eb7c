foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 2400 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  $::env(PICTURE_PNG)
