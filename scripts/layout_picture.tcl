foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -display_option [list Nets/Power false] -display_option [list Nets/Ground false]]

# a heat map of the viewer's own, such as "Placement Density" or "Estimated Congestion (RUDY)", over the cells
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false] \
    -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}

set width 2400
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
