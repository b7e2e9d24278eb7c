# revision 1.1 on the routed release-1.0 top
# The patch netlist's cells are joined to the layout's nets, placed among locked start cells, stitched into the
# scan chains, repaired, and routed on the nets whose pins changed only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
source $::env(PATCH_CELLS)

proc unescaped {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# start state
# Fill is taken out, and every start cell is locked, so that only the ECO's cells move.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# registers of the start by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    regsub {\$_\w+$} [unescaped [$inst getName]] {} source
    dict set registers $source $inst
  }
}

proc register_net {source pin} {
  set inst [dict get $::registers $source]
  [$inst findITerm $pin] getNet
}

# port taps
# req_valid is taken behind its input cell and req_ready in front of its output buffer. The upper control data
# bits were unread in release 1.0, so each gets a port buffer of its own.
proc port_load_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "$port reaches [llength $loads] pins, not one input cell"
  }
  [[[lindex $loads 0] getInst] findITerm Y] getNet
}

proc port_driver_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffer [[driver $net] getInst]
  [$buffer findITerm A] getNet
}

set new_cells {}
proc upper_data_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {[llength [$net getITerms]] != 0} {
    error "$port was expected to be unread in release 1.0"
  }
  set index [regsub -all {\D} $port {}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(PORT_BUFFER_CELL)] "counters_port_buffer_$index"]
  set buffered [odb::dbNet_create $::block "counters_cfg_wdata_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$::core xMax] - [[$buffer getMaster] getWidth]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  return $buffered
}

set read_data u_control_core.u_read_data.data_out
proc tap {name} {
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  switch $name {
    core_reset_n_n { return [register_net u_reset.u_core_sync.stage2 QN] }
    cfg_reset_n_in_core_n { return [register_net u_reset.u_cfg_to_core_sync.stage2 QN] }
    xreq_seen_n { return [register_net u_control_core.u_xreq_sync.stage2 QN] }
    xack_n { return [register_net u_control_core.xack QN] }
    field_write_n { return [register_net "u_control_cfg.u_field.data_out\[28\]" QN] }
    field_address_n { return [register_net "u_control_cfg.u_field.data_out\[[expr {29 + $bit}]\]" QN] }
    field_wdata_n { return [register_net "u_control_cfg.u_field.data_out\[$bit\]" QN] }
    cfg_wdata_upper { return [upper_data_net "cfg_wdata\[$bit\]"] }
    req_valid { return [port_load_net req_valid] }
    req_ready { return [port_driver_net req_ready] }
    read_value_old { return [register_net "$::read_data\[$bit\]" D] }
    field_clk { return [register_net "u_control_cfg.u_field.data_out\[27\]" CLK] }
    default { error "no tap for the patch port $name" }
  }
}

# patch cells
# Plain flops become the scan flop of the same drive and flavour. The read value goes to the read data register's
# D pins, whose old nets become the patch's read_value_old.
set taps [dict create]
set patch_nets [dict create]
set clocked {}
set read_value_pins {}
foreach cell $patch_cells {
  lassign $cell name master pins
  regsub {^DFFHQN} $master SDFH master
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    if {$net_name eq "port:core_clk"} {
      lappend clocked $inst
      continue
    }
    if {[regexp {^port:read_value\[(\d+)\]$} $net_name -> bit]} {
      set net_name "counters_read_value_$bit"
      lappend read_value_pins $bit
    }
    if {[string match port:* $net_name]} {
      set port [string range $net_name 5 end]
      if {![dict exists $taps $port]} {
        dict set taps $port [tap $port]
      }
      set net [dict get $taps $port]
    } else {
      if {![dict exists $patch_nets $net_name]} {
        dict set patch_nets $net_name [odb::dbNet_create $block $net_name]
      }
      set net [dict get $patch_nets $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach bit $read_value_pins {
  set data_pin [[dict get $registers "$read_data\[$bit\]"] findITerm D]
  $data_pin disconnect
  $data_pin connect [dict get $patch_nets "counters_read_value_$bit"]
}
puts "counters eco: [llength $patch_cells] patch cells, [llength $clocked] on core_clk, [dict size $taps] taps"

# first places
# Each new cell starts at the mean of the pins it connects, start cells and ports fixed, repeated until the new
# cells settle. The event stages are held where the plan puts them: the first beside the request port, the last
# beside the read data register, and the middle one halfway.
set read_center [center [dict get $registers "$read_data\[0\]"]]
set port_center [center [[driver [port_driver_net req_ready]] getInst]]
set held [dict create]
foreach inst $new_cells {
  if {[regexp {u_events\.\w+_stage\\\[(\d)\\\]} [$inst getName] -> stage]} {
    set fraction [expr {$stage / 2.0}]
    dict set held $inst [list \
      [expr {int([lindex $port_center 0] + $fraction * ([lindex $read_center 0] - [lindex $port_center 0]))}] \
      [expr {int([lindex $port_center 1] + $fraction * ([lindex $read_center 1] - [lindex $port_center 1]))}]]
  }
}
set place [dict create]
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set held $inst [center $inst]
  }
  dict set place $inst [expr {[dict exists $held $inst] ? [dict get $held $inst] : $read_center}]
}
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    if {[dict exists $held $inst]} {
      dict set next $inst [dict get $held $inst]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set point [expr {[dict exists $is_new $other_inst] ? [dict get $place $other_inst] : [center $other_inst]}]
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
    dict set next $inst [expr {$count ? [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] \
                                      : [dict get $place $inst]}]
  }
  set place $next
}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved_far 0
foreach inst $new_cells {
  set shift [distance [center $inst] [dict get $place $inst]]
  if {$shift > 20000} {
    incr moved_far
  }
}
puts "counters eco: [llength $new_cells] cells placed, $moved_far of them more than 20 um from their first place"

# clocks and scan enable
# Each new core_clk flop takes the leaf of the nearest start flop whose clock passes no clock gate, and the scan
# enable net of the nearest start flop.
proc ungated_core_clock {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set source [driver $net]
    if {$source eq ""} {
      return 0
    }
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}
set leaves [dict create]
set scan_flops {}
set clock_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  lappend scan_flops [list [center $inst] [[$inst findITerm SE] getNet]]
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $clock]} {
    dict set leaves $clock [ungated_core_clock $clock]
  }
  if {[dict get $leaves $clock]} {
    lappend clock_flops [list [center $inst] $clock]
  }
}
proc nearest {point candidates} {
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    set d [distance $point [lindex $candidate 0]]
    if {$best eq "" || $d < $best_distance} {
      set best [lindex $candidate 1]
      set best_distance $d
    }
  }
  return $best
}
# A leaf takes at most four new flops. Where more are nearest to one leaf, they are split into groups of at most
# 16 by position, and each group gets a leaf buffer of its own. It hangs on the tree net within 60 um whose
# arrival, with the buffer's own delay, comes closest to that of the leaf's flops at the slow corner. Sixty flops
# on the nearest leaf came 100 ps late at the fast corner, and buffers on that leaf's weak parent 140 ps late.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 1 $pin}
  if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no core_clk arrival at $pin"
}
proc pin_name {iterm} {
  return "[unescaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
set tree_nets [dict create]
foreach candidate $clock_flops {
  set net [lindex $candidate 1]
  while {![dict exists $tree_nets $net] && ![llength [$net getBTerms]]} {
    set source [driver $net]
    dict set tree_nets $net [list [center [$source getInst]] [slow_arrival [pin_name $source]] \
      [regexp {x(1[26]|24|[468])f?_} [[[$source getInst] getMaster] getName]]]
    set net [[[$source getInst] findITerm A] getNet]
  }
}

set leaf_flops [dict create]
foreach inst $clocked {
  dict lappend leaf_flops [nearest [center $inst] $clock_flops] $inst
}
set clock_buffer_master [$db findMaster $::env(COUNTERS_CLOCK_BUFFER)]
set clock_buffers 0
dict for {leaf flops} $leaf_flops {
  if {[llength $flops] <= 4} {
    foreach inst $flops {
      [$inst findITerm CLK] connect $leaf
    }
    continue
  }
  set sink_arrival 0.0
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set sink_arrival [expr {$sink_arrival + [slow_arrival [pin_name $iterm]]}]
      incr sinks
    }
  }
  set target [expr {$sink_arrival / $sinks - $::env(COUNTERS_CLOCK_BUFFER_DELAY)}]
  set ordered {}
  foreach inst $flops {
    lappend ordered [list [lindex [center $inst] 0] $inst]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set groups [expr {([llength $ordered] + 15) / 16}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set members [lrange $ordered $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      lassign [center [lindex $entry 1]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set place [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set parent ""
    dict for {net figures} $tree_nets {
      lassign $figures point arrival strong
      if {!$strong || [distance $point $place] > 60000} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$parent eq "" || $error < $best_error} {
        set parent $net
        set best_error $error
      }
    }
    if {$parent eq ""} {
      error "no clock tree net within 60 um of the new flops at $place"
    }
    set buffer [odb::dbInst_create $block $clock_buffer_master "counters_clock_buffer_$clock_buffers"]
    set net [odb::dbNet_create $block "counters_clock_$clock_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $members {
      [[lindex $entry 1] findITerm CLK] connect $net
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new $buffer 1
    puts "counters eco: clock buffer $clock_buffers for [llength $members] flops on [$parent getName],\
      [format %.1f [lindex [dict get $tree_nets $parent] 1]] ps against [format %.1f $target] ps"
    incr clock_buffers
  }
}
detailed_placement
puts "counters eco: [llength $clocked] new flops on [dict size $leaf_flops] clock leaves, $clock_buffers leaf buffer copies"

set new_flops {}
foreach inst $new_cells {
  if {[$inst findITerm SE] ne "NULL"} {
    [$inst findITerm SE] connect [nearest [center $inst] $scan_flops]
    lappend new_flops $inst
  }
}

# scan chains
# Each new flop joins the chain of its own clock at the nearest link, at most a third of the new core_clk flops a
# chain, so that the chains stay within a few percent of each other. At a link the new flops run from the link's
# first flop outward by nearest neighbour.
source [file join [file dirname [info script]] scan_insert.tcl]

# new nets' drivers and loads
source [file join [file dirname [info script]] repair.tcl]
