foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -display_option [list Nets/Power false] -display_option [list Nets/Ground false]]

# the supply straps alone, without signal and clock wires and the cells' layers below M4, to show the grid over
# the macros
if {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY) eq "1"} {
  set options [list -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]]
  foreach layer {M1 V1 M2 V2 M3 V3} {
    lappend options -display_option [list Layers/$layer false]
  }
}

# a heat map of the viewer's own, such as "Placement Density" or "Estimated Congestion (RUDY)", over the cells
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false] \
    -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}

set width 2400
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  set width $::env(PICTURE_WIDTH)
}
# a window of the layout in microns, x0 y0 x1 y1
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
