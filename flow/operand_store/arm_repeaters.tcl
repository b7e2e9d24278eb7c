# planned repeaters on the arm
# Each request bit that the dispatch register sends to the partitions, and each merged read-data bit from the east
# OR2 to its OR3, loses the repeaters that synthesis and timing-driven placement left on it and is driven again by a
# chain of evenly spaced buffers along the arm. The chain starts beside the source register or gate, and the nearer
# pair of partition pins branches off the segment that passes it, so the tree has one branch point. A segment runs
# at most ARM_SEGMENT_UM along the arm and out to its farthest pin.
namespace eval arm {
  variable segment_limit [expr {[info exists ::env(ARM_SEGMENT_UM)] ? $::env(ARM_SEGMENT_UM) : 150.0}]
  variable buffer_cell BUFx6f_ASAP7_75t_R
  variable inverter_cell INVx4_ASAP7_75t_R
  variable pure [dict create]
  variable targets [dict create]
  variable slew_limit [expr {[info exists ::env(ARM_SLEW_PS)] ? $::env(ARM_SLEW_PS) : 160.0}]
  variable count 0
  variable planned {}
  variable planned_nets {}
}

proc arm::repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]
}

proc arm::key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arm::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc arm::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# 1 if the net reaches only planned pins, through repeaters
proc arm::pure {net} {
  variable pure
  variable targets
  set name [$net getName]
  if {[dict exists $pure $name]} {
    return [dict get $pure $name]
  }
  set result [expr {[llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {!$result} {
      break
    }
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $targets [key $iterm]]} {
      continue
    }
    if {[[$inst getMaster] isBlock] || ![repeater $inst]} {
      set result 0
      continue
    }
    set output [[output_iterm $inst] getNet]
    set result [expr {$output ne "NULL" && [pure $output]}]
  }
  dict set pure $name $result
  return $result
}

proc arm::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc arm::new_cell {block master x y} {
  variable count
  set inst [odb::dbInst_create $block $master "arm_repeater_$count"]
  incr count
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  variable planned
  lappend planned $inst
  return $inst
}

proc arm::new_net {block} {
  variable count
  set net [odb::dbNet_create $block "arm_net_$count"]
  incr count
  variable planned_nets
  lappend planned_nets $net
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_center [[$block getDieArea] xCenter]

# planned pins: the request inputs of the partitions, and the third input of each merge OR3
set request_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_partition* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^req_(valid|write|lane_mask|bank|row|wdata)} [[$iterm getMTerm] getName]]
          && [$iterm getNet] ne "NULL"} {
        lappend request_pins $iterm
        dict set arm::targets [arm::key $iterm] 1
      }
    }
  }
}
set merge_pins {}
foreach inst [$block getInsts] {
  if {[string match OR3* [[$inst getMaster] getName]] && [$block findInst "[$inst getName]_east"] ne "NULL"} {
    set iterm [$inst findITerm C]
    lappend merge_pins $iterm
    dict set arm::targets [arm::key $iterm] 1
  }
}
puts "arm repeaters: [llength $request_pins] request pins, [llength $merge_pins] merge inputs"

# trees, from each pin back to its source net through repeaters that serve planned pins alone
set trees [dict create]
foreach pin [concat $request_pins $merge_pins] {
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parity 0
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[arm::key $pin]: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![arm::repeater $inst]} {
      set source $net
      break
    }
    set input [arm::input_net $inst]
    if {$input eq "NULL"} {
      error "[$inst getName] has no input net"
    }
    lappend path $inst
    if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
      incr parity
    }
    if {![arm::pure $input]} {
      set source $input
      break
    }
    set net $input
  }
  set name [$source getName]
  if {[dict exists $trees $name]} {
    if {[dict get $trees $name parity] != $parity % 2} {
      error "pins of net $name differ in polarity"
    }
  } else {
    dict set trees $name [dict create source $source parity [expr {$parity % 2}] pins {} cells {}]
  }
  dict with trees $name {
    lappend pins $pin
    lappend cells {*}$path
  }
}

# old repeaters out
# A synthesized repeater of the tree's polarity stays as its first stage, since it is logic of the netlist. Every
# other repeater of a tree goes, with the nets between them.
set removed_cells 0
set first_stage [dict create]
dict for {name tree} $trees {
  set cells [lsort -unique [dict get $tree cells]]
  set reuse ""
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$reuse eq "" && [regexp {^_\d+_$} [$inst getName]]
        && [string match [expr {[dict get $tree parity] ? "INV*" : "BUF*"}] $master]} {
      set reuse $inst
    }
  }
  # Repeaters that drive nothing hang on the same nets, and go with them.
  while {[llength $cells]} {
    set cells [lassign $cells inst]
    set dead_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        lappend dead_nets [$iterm getNet]
      }
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    if {$inst ne $reuse} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    foreach net $dead_nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[arm::repeater $load] && $load ni $cells} {
          lappend cells $load
        }
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  dict set first_stage $name $reuse
}
puts "arm repeaters: [dict size $trees] trees, $removed_cells old repeaters removed"

# new chains
set buffer_master [$db findMaster $arm::buffer_cell]
set inverter_master [$db findMaster $arm::inverter_cell]
set limit [expr {$arm::segment_limit * $dbu}]
set stages [dict create]
set added 0
set branch_buffers 0
dict for {name tree} $trees {
  set source [dict get $tree source]
  set driver [[$source getFirstOutput] getInst]
  lassign [arm::center $driver] root_x root_y
  if {[[$driver getMaster] isBlock]} {
    lassign [lrange [[$source getFirstOutput] getAvgXY] 1 2] root_x root_y
  }

  # the pins in a near and a far group, by side of the die
  set groups [dict create west {} east {}]
  foreach pin [dict get $tree pins] {
    lassign [lrange [$pin getAvgXY] 1 2] x y
    dict lappend groups [expr {$x < $die_center ? "west" : "east"}] [list $pin $x $y]
  }
  # The trunk runs at the height of the source, which lies in the arm clear of the descriptor SRAMs.
  set spans {}
  dict for {side members} $groups {
    if {![llength $members]} {
      continue
    }
    set xs [lmap member $members {lindex $member 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set reach [tcl::mathfunc::max {*}[lmap member $members {expr {abs([lindex $member 2] - $root_y)}}]]
    lappend spans [list $side [expr {abs($x - $root_x)}] $x $reach $members]
  }
  set spans [lsort -real -index 1 $spans]
  lassign [lindex $spans end] - - far_x far_reach far_members
  set near {}
  if {[llength $spans] == 2} {
    set near [lindex $spans 0]
  }

  # fewest segments that keep each within the limit
  # The near pair hangs on the segment that passes it, or gets a buffer of its own there where its stub would take
  # that segment over the limit.
  for {set segments 1} {$segments < 8} {incr segments} {
    set step [expr {($far_x - $root_x) / double($segments)}]
    if {abs($step) + $far_reach <= $limit} {
      break
    }
  }
  set near_segment 0
  set near_buffer 0
  if {[llength $near]} {
    lassign $near - - near_x near_reach
    set along [expr {$step == 0 ? 0 : ($near_x - $root_x) / $step}]
    set near_segment [expr {max(0, min($segments - 1, int(floor($along))))}]
    set outside [expr {$along < 0 ? abs($near_x - $root_x) : 0}]
    set load [expr {abs($step) + $near_reach + $outside}]
    set near_buffer [expr {$load > $limit}]
  }
  dict incr stages $segments

  # first stage beside the source, then a buffer at the start of each further segment
  set reuse [dict get $first_stage $name]
  set pure_source [expr {[llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0}]
  if {$reuse ne ""} {
    set first $reuse
    $first swapMaster [expr {[dict get $tree parity] ? $inverter_master : $buffer_master}]
    $first setLocation [expr {round($root_x) - [[$first getMaster] getWidth] / 2}] \
      [expr {round($root_y) - [[$first getMaster] getHeight] / 2}]
    $first setPlacementStatus PLACED
    lappend arm::planned $first
  } elseif {![dict get $tree parity] && $pure_source} {
    set first ""
  } else {
    set first [arm::new_cell $block [expr {[dict get $tree parity] ? $inverter_master : $buffer_master}] \
      [expr {round($root_x)}] [expr {round($root_y)}]]
    incr added
  }
  if {$first ne ""} {
    foreach iterm [$first getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $source
      }
    }
    set net [arm::new_net $block]
    [arm::output_iterm $first] connect $net
  } else {
    set net $source
    if {[regexp {^OR2x[12]_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> flavour]} {
      $driver swapMaster [$db findMaster OR2x4_ASAP7_75t_$flavour]
    }
    lappend arm::planned_nets $net
  }
  set segment_nets [list $net]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {round($root_x + $index * $step)}]
    set buffer [arm::new_cell $block $buffer_master $x [expr {round($root_y)}]]
    incr added
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    set net [arm::new_net $block]
    [arm::output_iterm $buffer] connect $net
    lappend segment_nets $net
  }
  foreach member $far_members {
    [lindex $member 0] connect [lindex $segment_nets end]
  }
  if {[llength $near]} {
    set near_net [lindex $segment_nets $near_segment]
    if {$near_buffer} {
      set x [expr {round($root_x + max(0, $along) * $step)}]
      set buffer [arm::new_cell $block $buffer_master $x [expr {round($root_y)}]]
      incr added
      incr branch_buffers
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $near_net
        }
      }
      set near_net [arm::new_net $block]
      [arm::output_iterm $buffer] connect $near_net
    }
    foreach member [lindex $near 4] {
      [lindex $member 0] connect $near_net
    }
  }
}
puts "arm repeaters: $added cells added, $branch_buffers of them at branches; trees by segment count:\
  [lsort -integer -stride 2 $stages]"

# The planned cells and nets are kept through the repairs, which would otherwise take the cells out and put their
# own chains of small inverters back. A net whose slew on the placement estimate comes near the limit stays open to
# repair, so that slew and load repair can still mend it.
foreach inst $arm::planned {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set open_nets 0
foreach net $arm::planned_nets {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  if {$slew < $arm::slew_limit} {
    $net setDoNotTouch 1
  } else {
    incr open_nets
  }
}
puts "arm repeaters: [llength $arm::planned] cells and [expr {[llength $arm::planned_nets] - $open_nets}] nets kept,\
  $open_nets nets with a slew of $arm::slew_limit ps or more left to repair"
