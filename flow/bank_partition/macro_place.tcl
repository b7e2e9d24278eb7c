# bank pairs along the north edge
# Bank b takes the b-th quarter of the core from the west. Its two SRAMs sit at the ends of the quarter, the lower
# half mirrored, so that both pin edges face the channel between them. Both are also flipped north to south, which
# brings the clock, enable and address pins to the channel's mouth. The clock pin would otherwise end 42 um up a
# channel without rows, too far from any buffer for a sharp edge. Neighbouring pairs stand back to back, one site
# apart, because the SRAMs' full M4 obstructions count as wide metal.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set quarter [expr {[ord::dbu_to_microns [$core dx]] / 4.0}]
set site_width 0.054
set m4_pitch 0.048

set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
if {[llength $srams] != 8} {
  error "expected 8 fakeram_256x64 instances, found [llength $srams]"
}

foreach sram $srams {
  if {![regexp {g_bank\[(\d)\]\.g_half\[(\d)\]} $sram -> bank half]} {
    error "cannot tell the bank of $sram"
  }
  set master [[[ord::get_db_block] findInst $sram] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  # flipped, the pins lie half a track off the grid unless the SRAM moves down by that much
  set y [expr {(floor(($core_top - $height) / $m4_pitch + 1e-6) - 0.5) * $m4_pitch}]
  if {$half == 0} {
    set x [expr {$core_left + $bank * $quarter}]
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    set orientation R180
  } else {
    set x [expr {$core_left + ($bank + 1) * $quarter - $width}]
    set x [expr {(floor($x / $site_width + 1e-6) - 1) * $site_width}]
    set orientation MX
  }
  place_macro -macro_name $sram -location [list $x $y] -orientation $orientation
}
