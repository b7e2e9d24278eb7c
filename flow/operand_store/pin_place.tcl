# the arm and the channel, from the partitions' outlines
set arm_bottom 0
set arm_top 1e9
set channel_west 0
set channel_east 1e9
foreach partition [get_cells -filter "ref_name == bank_partition"] {
  set box [[[ord::get_db_block] findInst [get_full_name $partition]] getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [[ord::get_db_block] getDieArea]
  if {$center_y < [$die yCenter]} {
    set arm_bottom [expr {max($arm_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set arm_top [expr {min($arm_top, [ord::dbu_to_microns [$box yMin]])}]
  }
  if {$center_x < [$die xCenter]} {
    set channel_west [expr {max($channel_west, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set channel_east [expr {min($channel_east, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set arm_middle [expr {($arm_bottom + $arm_top) / 2.0}]
set margin 1.0

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc lane_pins {lane} {
  set pins [list "req_mask\[$lane\]"]
  lappend pins {*}[bus req_addr [expr {13 * $lane}] [expr {13 * $lane + 12}]]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend pins "req_wdata\[$bit\]" "rsp_rdata\[$bit\]"
  }
  return $pins
}

proc scan_pins {chains} {
  set pins {}
  foreach chain $chains {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

# request and response on the west edge
# Lanes 0 to 7 lie south of the request and response fields, lanes 8 to 15 north of them.
set west_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend west_pins {*}[lane_pins $lane]
}
lappend west_pins req_valid req_ready req_write req_shared {*}[bus req_warp 0 6] {*}[bus req_tag 0 7]
lappend west_pins rsp_valid {*}[bus rsp_tag 0 7]
for {set lane 8} {$lane < 16} {incr lane} {
  lappend west_pins {*}[lane_pins $lane]
}

# control port, clocks, resets and scan on the east edge
# core_clk is in the middle of the arm. Scan chains of the south partitions and of the top lie south of it, those
# of the north partitions north of it, beyond the control port.
set south_pins [concat [scan_pins {39 38 37 36 35 34 33 32 31 30 29 28 27 26 25 24}] [scan_pins {7 6 5 4 3 2 1 0}]]
lappend south_pins scan_en
set north_pins [list core_rst_n cfg_clk cfg_rst_n cfg_req cfg_write {*}[bus cfg_addr 0 7] {*}[bus cfg_wdata 0 31]]
lappend north_pins cfg_ack {*}[bus cfg_rdata 0 31]
lappend north_pins {*}[scan_pins {8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}]

# pass-through bus in the channel
# A bit enters on the south edge and leaves on the north edge at the same place.
set pass_in [concat [bus pt_in_data 0 127] pt_in_valid [bus pt_in_tag 0 7] [bus pt_in_data 128 255]]
set pass_out [concat [bus pt_out_data 0 127] pt_out_valid [bus pt_out_tag 0 7] [bus pt_out_data 128 255]]

set listed [concat $west_pins $south_pins core_clk $north_pins $pass_in $pass_out]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $listed} {
    error "port [get_full_name $port] has no place on an edge"
  }
}

# The west pins fill the arm's span, two on M4 for one on M6, whose straps leave it fewer tracks, next to each other
# where need be, so that each wire runs east on its own track.
source [file join [file dirname [info script]] ../common/pin_edge.tcl]
place_edge_pins $west_pins west [expr {$arm_bottom + $margin}] [expr {$arm_top - $margin}] {M4 M6 M4} 1
place_edge_pins $south_pins east [expr {$arm_bottom + $margin}] [expr {$arm_middle - $margin}] {M4 M6} 2
place_edge_pins core_clk east [expr {$arm_middle - $margin}] [expr {$arm_middle + $margin}] M4 2
place_edge_pins $north_pins east [expr {$arm_middle + $margin}] [expr {$arm_top - $margin}] {M4 M6} 2
set channel_margin 0.5
place_edge_pins $pass_in south [expr {$channel_west + $channel_margin}] [expr {$channel_east - $channel_margin}] \
  {M3 M5 M7} 1
place_edge_pins $pass_out north [expr {$channel_west + $channel_margin}] [expr {$channel_east - $channel_margin}] \
  {M3 M5 M7} 1
