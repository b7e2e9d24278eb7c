# signal pins on the south edge
# West to east: lanes 0 to 7, core_clk in the middle, lanes 8 to 15, then scan and reset, and the flow-control pins
# at the east end, which in the north-west copy is the end nearest the die centre. A lane keeps its request fields
# together and alternates its write and read data bits. All pins are on M3, one free track apart: the mirrored
# copies can sit on the top's M3 tracks or on its M5 tracks, never on both, since the two pitches share no offset.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_end [ord::dbu_to_microns [$core xMin]]
set east_end [ord::dbu_to_microns [$core xMax]]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]
set clock_gap 1.0

proc lane_pins {lane} {
  set pins [list "req_lane_mask\[$lane\]"]
  foreach bit {0 1} {
    lappend pins "req_bank\[[expr {2 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend pins "req_row\[[expr {9 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "req_wdata\[[expr {64 * $lane + $bit}]\]" "rsp_rdata\[[expr {64 * $lane + $bit}]\]"
  }
  return $pins
}

set west_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend west_pins {*}[lane_pins $lane]
}
set east_pins {}
for {set lane 8} {$lane < 16} {incr lane} {
  lappend east_pins {*}[lane_pins $lane]
}
lappend east_pins scan_en
foreach port [lsort -dictionary [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]] {
  lappend east_pins $port
}
lappend east_pins core_rst_n req_write req_valid req_stall rsp_valid rsp_pop

set listed [concat $west_pins core_clk $east_pins]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $listed} {
    error "port [get_full_name $port] has no place on the pin edge"
  }
}

source [file join [file dirname [info script]] ../common/pin_edge.tcl]
place_edge_pins $west_pins south $west_end [expr {$middle - $clock_gap}] M3 2
place_edge_pins core_clk south [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] M3 2
place_edge_pins $east_pins south [expr {$middle + $clock_gap}] $east_end M3 2

# queue full flop beside req_stall
# req_stall leaves through one inverter and its port buffer, within the 133 ps that its output budget leaves. The
# flop also drives the queue's write enables, and the placer moved it from the pin's corner to 33 um away when the
# spare clusters changed the rows around it, which missed setup by 15 ps. The region keeps it within 16 um of the
# pin.
set full_region [odb::dbRegion_create $block queue_full]
odb::dbBox_create $full_region [expr {[$core xMax] - [ord::microns_to_dbu 16]}] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + [ord::microns_to_dbu 8]}]
$full_region setRegionType INCLUSIVE
set full_group [odb::dbGroup_create $full_region queue_full]
set full_flops [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {u_queue.full$*}]
if {[llength $full_flops] != 1} {
  error "expected one queue full flop, found: $full_flops"
}
$full_group addInst [$block findInst [lindex $full_flops 0]]
puts "queue full flop [lindex $full_flops 0] beside req_stall"
