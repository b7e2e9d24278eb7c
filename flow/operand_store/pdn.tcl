# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid feeds each macro where its supply pins take the current: a partition at the middles of its M6 pin
# straps, a descriptor SRAM at the middles of its M4 rails. Those places are read from the macros' pin shapes in
# the top's coordinates, in whatever orientation, and each macro gets a grid of its own placed on them (the plan's
# Power section gives the derivation). pdngen puts a macro grid's strap centres at the instance's lower left corner
# plus the offset plus whole pitches, and starts each set with the net that -starts_with names.
set ::pdn_block [ord::get_db_block]
set ::pdn_dbu [$::pdn_block getDbUnitsPerMicron]

# a point of a macro's master in the top's coordinates, in microns
proc pdn_top_point {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { set point [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { set point [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    MX { set point [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    R180 { set point [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { error "[$inst getName] has orientation [$inst getOrient]" }
  }
  return [lmap value $point {expr {double($value) / $::pdn_dbu}}]
}

# a macro's supply pin shapes on one layer, in the top's coordinates: {x0 y0 x1 y1} in microns
proc pdn_pin_boxes {inst net layer} {
  set mterm [[$inst getMaster] findMTerm $net]
  if {$mterm eq "NULL"} {
    error "[$inst getName] has no pin $net"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [pdn_top_point $inst [$shape xMin] [$shape yMin]] x0 y0
      lassign [pdn_top_point $inst [$shape xMax] [$shape yMax]] x1 y1
      lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  if {![llength $boxes]} {
    error "[$inst getName] has no $net shape on $layer"
  }
  return $boxes
}

proc pdn_middles_x {boxes} {
  return [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2.0}}]
}

proc pdn_middles_y {boxes} {
  return [lsort -real [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2.0}}]]
}

# the one value that every item of a list has, to a nanometre
proc pdn_common {values what} {
  set first [lindex $values 0]
  foreach value $values {
    if {abs($value - $first) > 0.001} {
      error "$what differ: $values"
    }
  }
  return $first
}

# offset that puts a strap centre at centre, for straps that count from origin at a pitch
proc pdn_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.4f $offset]
}

proc pdn_macros {master count} {
  set names [lsort [lmap inst [$::pdn_block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  if {[llength $names] != $count} {
    error "expected $count $master instances, found [llength $names]"
  }
  return $names
}

# an instance name as a regular expression that matches it alone
proc pdn_instance_pattern {name} {
  return "^[regsub -all {[][\\.*+?(){}^$|]} $name {\\&}]\$"
}

# M7 straps are 0.544 um wide, the widest that the router's rules allow, and stand 0.072 um apart, their least
# spacing. M8 and M9 straps are 1.6 um wide; the deck wants 1.0 um between such straps, and the core grid's
# keep 1.6 um.
set m7_width 0.544
set m7_spacing 0.072
set m8_width 1.6
set m8_spacing 1.0
set m9_width 1.6
set m9_spacing 1.6

set partitions [pdn_macros bank_partition 4]
set partition_middles {}
foreach name $partitions {
  set inst [$::pdn_block findInst $name]
  set xs [concat [pdn_middles_x [pdn_pin_boxes $inst VDD M6]] [pdn_middles_x [pdn_pin_boxes $inst VSS M6]]]
  dict set partition_middles $name [pdn_common $xs "middles of the M6 pin straps of $name"]
}
set core [$::pdn_block getCoreArea]
set core_x [expr {double([$core xMin]) / $::pdn_dbu}]

# core grid: rails and straps in the arm and channels, and the mesh over the whole die, whose M9 straps are the
# supply pins. Vias above M6 need a wider cut pitch than pdngen's own, for the V6 and V8 spacing rules.
# The M9 pitch divides the distance between the west and the east partitions' strap middles, so that a pair of M9
# straps stands across every partition's middle; about 12.5 um makes that 16 pitches of 12.52 um, which also puts
# a pair within 1.3 um of the descriptor SRAMs' rail middles.
set middles_x [lsort -real -unique [dict values $partition_middles]]
set m9_span [expr {[lindex $middles_x end] - [lindex $middles_x 0]}]
set m9_pitch [format %.3f [expr {$m9_span / round($m9_span / 12.5)}]]
set m9_offset [pdn_offset [expr {[lindex $middles_x 0] - ($m9_width + $m9_spacing) / 2}] $core_x $m9_pitch]
puts "M9 straps: pitch $m9_pitch um, offset $m9_offset um"
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps. The top routes no signal over them, so their grid puts M7 straps at half the
# arm's pitch, in place of the core grid's, with a pair of them across the middles of the pin straps, and a pair of
# M8 straps beside each pair of pin straps, one of each net, at the pin straps' pitch.
foreach name $partitions {
  set inst [$::pdn_block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $::pdn_dbu}]
  set y0 [expr {double([$box yMin]) / $::pdn_dbu}]
  set middle [dict get $partition_middles $name]
  set vdd [pdn_middles_y [pdn_pin_boxes $inst VDD M6]]
  set vss [pdn_middles_y [pdn_pin_boxes $inst VSS M6]]
  set pitch [format %.3f [pdn_common [lmap a [lrange $vdd 1 end] b [lrange $vdd 0 end-1] {expr {$a - $b}}] \
    "pitches of the VDD pin straps of $name"]]
  set first [expr {[lindex $vdd 0] < [lindex $vss 0] ? "POWER" : "GROUND"}]
  set pair [expr {([lindex $vdd 0] + [lindex $vss 0]) / 2.0}]
  set m7_offset [pdn_offset [expr {$middle - ($m7_width + $m7_spacing) / 2}] $x0 $pitch]
  set m8_offset [pdn_offset [expr {$pair - ($m8_width + $m8_spacing) / 2}] $y0 $pitch]
  puts "$name: pin straps' middle at x $middle um, M7 offset $m7_offset um, M8 offset $m8_offset um ($first first)"
  define_pdn_grid -name partition_$name -macro -instances [list [pdn_instance_pattern $name]] -voltage_domains CORE \
    -halo {2 2 2 2}
  add_pdn_stripe -grid partition_$name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
    -offset $m7_offset -starts_with GROUND
  add_pdn_stripe -grid partition_$name -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pitch \
    -offset $m8_offset -starts_with $first
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$name -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid partition_$name -layers {M8 M9} -cut_pitch 0.114
}

# descriptor SRAMs, whose supply pins are M4 rails
# Over each SRAM: 0.408 um M5 straps every 1.08 um with a pair across the rails' middles, four pairs of M6 straps
# inside the outline (the arm's M6 straps give way there), M7 straps every 2.16 um over the outline and its halo
# with a pair across the rails' middles, and one pair of M8 straps, which the M9 mesh crosses. The halo is half the
# 1.97 um gap between the SRAMs, because where two halos overlapped the north SRAM's lowest VSS rail got no via.
foreach name [pdn_macros fakeram7_64x28 2] {
  set inst [$::pdn_block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $::pdn_dbu}]
  set height [expr {double([$box dy]) / $::pdn_dbu}]
  set xs [concat [pdn_middles_x [pdn_pin_boxes $inst VDD M4]] [pdn_middles_x [pdn_pin_boxes $inst VSS M4]]]
  set middle [pdn_common $xs "middles of the M4 rails of $name"]
  set m5_offset [pdn_offset [expr {$middle - (0.408 + 0.132) / 2}] $x0 1.08]
  set m6_offset [format %.4f [expr {($height - (3 * 1.536 + 0.384)) / 2}]]
  set m7_offset [pdn_offset [expr {$middle - ($m7_width + $m7_spacing) / 2}] $x0 2.16]
  set m8_offset [format %.4f [expr {$height / 2 - ($m8_width + $m8_spacing) / 2}]]
  puts "$name: rails' middle at x $middle um, M5 offset $m5_offset um, M7 offset $m7_offset um"
  set grid sram_[regsub -all {[^A-Za-z0-9]} $name _]
  define_pdn_grid -name $grid -macro -instances [list [pdn_instance_pattern $name]] -voltage_domains CORE \
    -halo {1 1 1 1}
  add_pdn_stripe -grid $grid -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset $m5_offset -starts_with GROUND
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset $m6_offset \
    -number_of_straps 4 -starts_with GROUND
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch 2.16 -offset $m7_offset \
    -starts_with GROUND
  add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing $m8_spacing -pitch $height -offset $m8_offset \
    -number_of_straps 1 -starts_with GROUND
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}
