# descriptor SRAM clocks on the register tree
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the nearest leaf buffer of the ungated tree,
# so that it is clocked with the flops around it and never behind a clock gate.
# The leaves are found from the registers, not from the tree's cell names or shape: a leaf is the cell that drives
# an edge-triggered register's clock pin, and it is ungated when every cell between it and the core_clk port has a
# single signal input (a buffer or an inverter pair), so that no clock gate stands on the way.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no core_clk port with a net"
}
set clock_root [$clock_port getNet]

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend inputs $iterm
  }
  return $inputs
}

# 1 if the cell's clock comes from the root through single-input cells only
proc reaches_root_ungated {inst root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set ungated_leaves {}
set verdicts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  set name [$leaf getName]
  if {![dict exists $verdicts $name]} {
    dict set verdicts $name [reaches_root_ungated $leaf $clock_root]
    if {[dict get $verdicts $name]} {
      lappend ungated_leaves $leaf
    }
  }
}
puts "core_clk leaves: [dict size $verdicts] drive registers, [llength $ungated_leaves] of them ungated"
if {![llength $ungated_leaves]} {
  error "core_clk has no ungated leaf buffer to hang the SRAMs on"
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
  set nearest ""
  foreach leaf $ungated_leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # The buffer is a BUFx12f whatever the leaf's size: a leaf's BUFx4f drove the SRAM's pin 74 ps late at SS.
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  set halo [ord::microns_to_dbu 2.2]
  $buffer setLocation [expr {[[$inst getBBox] xMax] + $halo}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  # The buffer is fed one level above the leaf: the SRAM's clock pin loads its buffer more than a leaf's flops do,
  # and fed beside the leaf the SRAM was clocked 31 ps after the flops at SS, on read paths that end at the far
  # control port.
  set feed [[lindex [signal_inputs $nearest] 0] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [llength [signal_inputs [$parent getInst]]] == 1} {
    set feed [[lindex [signal_inputs [$parent getInst]] 0] getNet]
  }
  [$buffer findITerm A] connect $feed
  set leaf_output ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_output [[$iterm getMTerm] getName]
      break
    }
  }
  set sram_clock [odb::dbNet_create $block "sram_clock_$count"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm $leaf_output] connect $sram_clock
  $clock_pin connect $sram_clock
  incr count
}
puts "SRAM clocks: $count hung on the register tree"
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] scan_enable_free.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
write_clock_report 4_cts_before_repair
source [file join [file dirname [info script]] pass_reference.tcl]

source [file join [file dirname [info script]] ../common/spare_protect.tcl]

# setup and hold
source_env_var_if_exists HOLD_REPAIR_TCL
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
write_clock_report 4_cts

# planned arm nets open to the repairs on global routes
set released 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set planned [expr {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]}]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {([[$inst getMaster] isBlock] && [string match req_* $pin])
        || ($pin eq "C" && [$block findInst "[$inst getName]_east"] ne "NULL")} {
      set planned 1
    }
  }
  if {$planned} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "arm repeaters: $released planned nets open to repair"
