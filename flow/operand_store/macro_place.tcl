# partitions around the cross
# Partition p takes column p % 2 (west, east) and row p / 2 (north, south). The copies are mirrored so that every
# pin edge faces the arm: R0 at north-west, MY at north-east, MX at south-west and R180 at south-east. The channel
# is 11.97 um, an odd number of half M3 pitches, which puts the pins of the east copies on the top's M3 tracks.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel 11.97
set orientations {R0 MY MX R180}

set partitions [get_cells -filter "ref_name == bank_partition"]
if {[llength $partitions] != 4} {
  error "expected 4 bank_partition instances, found [llength $partitions]"
}
foreach partition $partitions {
  set name [get_full_name $partition]
  if {![regexp {^u_partition(\d)$} $name -> index]} {
    error "cannot tell the corner of $name"
  }
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$index % 2 == 0 ? $core_left : $core_left + $width + $channel}]
  set y [expr {$index / 2 == 0 ? $core_top - $height : $core_bottom}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations $index]
}

# descriptor SRAMs at the west end of the arm
# Both stand in the middle of the arm, 24 um in from the west edge, behind the input register, mirrored so that
# their pins face east towards the address stage. Warps 0 to 63 (the first SRAM) are on the north side.
set arm_middle [expr {($core_bottom + $core_top) / 2.0}]
set inset 24.0
set gap 2.0
set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"] {get_full_name $cell}]]
if {[llength $srams] != 2} {
  error "expected 2 fakeram7_64x28 instances, found [llength $srams]"
}
set height [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $srams 0]] getMaster] getHeight]]
set y_north [expr {$arm_middle + $gap / 2}]
set y_south [expr {$arm_middle - $gap / 2 - $height}]
foreach sram $srams y [list $y_north $y_south] {
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name $sram -location [list [expr {$core_left + $inset}] $y] -orientation MY
}
