# SRAM clocks on the register tree
# Each SRAM gets a copy of the nearest leaf buffer of the ungated tree, fed from the same net, so that it is clocked
# with the flops and never behind a clock gate. The copy stands at the mouth of the SRAM's pin channel, next to the
# clock pin.
set block [ord::get_db_block]

set ungated_leaves {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[$inst findITerm SI] ne "NULL"} {
      set drives_flops 1
    }
  }
  if {$drives_flops && [llength [$net getBTerms]] == 0} {
    lappend ungated_leaves $driver
  }
}
if {![llength $ungated_leaves]} {
  error "core_clk has no ungated leaf buffer to hang the SRAMs on"
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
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

  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$count"]
  set mouth_y [expr {[[$inst getBBox] yMin] - [[$nearest getMaster] getHeight]}]
  $buffer setLocation [expr {$pin_x - [[$nearest getMaster] getWidth] / 2}] $mouth_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set sram_clock [odb::dbNet_create $block "sram_clock_$count"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  $clock_pin connect $sram_clock
  incr count
}
puts "SRAM clocks: $count hung on the register tree"

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
source [file join [file dirname [info script]] scan_enable_free.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold
source_env_var_if_exists HOLD_REPAIR_TCL
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 4_cts
