# slack by corner, clock arrivals at flops and SRAMs, hold buffers and SLVT share, in REPORTS_DIR/STAGE_summary.txt
proc clock_arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}

proc arrival_line {name times} {
  if {![llength $times]} {
    return [format "%-6s none" $name]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-6s %5d pins  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" $name [llength $times] $mean $low $high \
    [expr {$high - $low}]
}

proc write_stage_report {stage} {
  set lines {}
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend lines [format "%-5s %-5s worst %8.1f ps  total negative %10.1f ps" \
      $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }

  set flops {}
  foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend srams $pin
      }
    }
  }
  foreach corner {slow fast} {
    lappend lines "$corner clock arrival"
    lappend lines "  [arrival_line flops [clock_arrivals $flops $corner]]"
    lappend lines "  [arrival_line srams [clock_arrivals $srams $corner]]"
  }

  set cells 0
  set area 0.0
  set slvt 0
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
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  lappend lines [format "cells %d  area %.1f um2  SLVT %.1f%%  hold buffers %d, %.1f um2 (%.2f%% of area)" \
    $cells $area [expr {100.0 * $slvt / $cells}] $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
