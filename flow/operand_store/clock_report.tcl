# core_clk arrivals by group and corner, from the mean of early and late, with the partitions' flops behind their
# pins by the insertion delay that PARTITION_INSERTION gives for the corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc arrival_line {name times} {
  if {![llength $times]} {
    return [format "%-18s none" $name]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-18s %5d pins  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" $name [llength $times] $mean $low \
    $high [expr {$high - $low}]
}

proc write_clock_report {stage} {
  set flops {}
  set stations {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    if {[string match u_pass_through* [get_full_name $cell]]} {
      lappend stations $pin
    } else {
      lappend flops $pin
    }
  }
  set srams [lmap cell [get_cells -filter "ref_name == fakeram7_64x28"] {get_pins [get_full_name $cell]/clk}]
  set partitions [lmap cell [get_cells -filter "ref_name == bank_partition"] {get_pins [get_full_name $cell]/core_clk}]

  set lines {}
  foreach corner {slow fast} {
    set insertion [dict get $::env(PARTITION_INSERTION) $corner]
    set groups [dict create]
    foreach {name pins} [list flops $flops stations $stations srams $srams partition_pins $partitions] {
      dict set groups $name {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          dict lappend groups $name $time
        }
      }
    }
    dict set groups partition_flops [lmap time [dict get $groups partition_pins] {expr {$time + $insertion}}]

    lappend lines "$stage, $corner corner: core_clk arrival, partition flops at the pin + $insertion ps"
    set sinks {}
    dict for {name times} $groups {
      lappend lines "  [arrival_line $name $times]"
      if {$name ne "partition_pins"} {
        lappend sinks {*}$times
      }
    }
    lappend lines "  [arrival_line {all clocked sinks} $sinks]"
  }

  foreach {corner side} {slow max fast min slow min} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-5s %-5s worst %8.1f ps  total negative %10.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }

  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  lappend lines [format "cells %d, %.1f um2; hold buffers %d, %.1f um2 (%.2f%% of the cell area)" $cells $area \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

  set report [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
