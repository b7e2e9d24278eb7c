# scan chains again after the tree, by leaf
# The chains of global placement follow place alone, and four links in five then join flops on different clock
# leaves. A shift link between two flops of one leaf keeps about 16 ps of hold slack at the fast corner, but across
# two clock gates the derates on the uncommon tree take about 7 ps of it and the skew between the branches the
# rest, so repair padded about 2,000 links. Here each chain takes whole leaves, and a link from one leaf to the next
# is made only where its predicted slack keeps a picosecond beyond the hold margin. The chains keep their count,
# their ports and the port buffers of the first stitching.
global flop_data leaf_flops leaf_paths tree_times
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set guard 1.0

proc unescaped {name} {
  string map {\\ {}} $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc sta_pin {inst pin} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"
}

# early and late arrival of the rising clock at the fast corner
proc clock_times {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

# tree cells from a leaf up to the core_clk port, with the inversions on the way
proc tree_path {leaf} {
  set path {}
  set inversions 0
  set inst $leaf
  while {1} {
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
      if {[string match INV* $master]} {
        incr inversions
      }
    } else {
      error "clock of leaf [$leaf getName] passes $master, which the stitching does not follow"
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] ne "core_clk" || $inversions % 2} {
        error "leaf [$leaf getName] is not on the rising edge of core_clk: chains would need lock-up latches"
      }
      return $path
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
  }
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# chain ports and their buffers from the first stitching
set indices {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_input_buffer_(\d+)$} [$inst getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
if {![llength $indices]} {
  error "no scan input buffers: the chains were not stitched at global placement"
}
foreach index $indices {
  if {[$block findInst scan_output_buffer_$index] eq "NULL"} {
    error "chain $index has no scan output buffer"
  }
}

# scan flops by leaf
set flops {}
set flop_data [dict create]
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_c* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} {
    error "clock of [$inst getName] has no driver"
  }
  set leaf [[$driver getInst] getName]
  lassign [clock_times [sta_pin $inst CLK]] early late
  set box [$inst getBBox]
  dict set flop_data [$inst getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $early $late $leaf]
  dict lappend leaf_flops $leaf [$inst getName]
  lappend flops [$inst getName]
}

# each leaf's tree path, with the arrival at every tree cell on it
set tree_times [dict create]
set leaf_paths [dict create]
dict for {leaf members} $leaf_flops {
  set path {}
  foreach inst [tree_path [$block findInst $leaf]] {
    set name [$inst getName]
    if {![dict exists $tree_times $name]} {
      dict set tree_times $name [clock_times [clock_output $inst]]
    }
    lappend path $name
  }
  dict set leaf_paths $leaf $path
}

# Timing reconvergence gives back the early-late gap of the last tree cell that both flops share.
proc shared_gap {from_leaf to_leaf} {
  set to_path [dict get $::leaf_paths $to_leaf]
  foreach name [dict get $::leaf_paths $from_leaf] {
    if {$name in $to_path} {
      lassign [dict get $::tree_times $name] early late
      return [expr {$late - $early}]
    }
  }
  return 0.0
}

# skew that a link from one flop to another must absorb: capture late, launch early, less the shared gap
proc link_skew {from to} {
  lassign [dict get $::flop_data $from] - - - from_early - from_leaf
  lassign [dict get $::flop_data $to] - - - - to_late to_leaf
  expr {$to_late - $from_early - [shared_gap $from_leaf $to_leaf]}
}

# The shift paths' own allowance (clock to QN, less the SI hold time and the uncertainty) is read off the links of
# the first stitching that have no cell between the flops: their slack plus the skew that they absorb.
set allowances {}
foreach name $flops {
  set inst [lindex [dict get $flop_data $name] 0]
  set driver [net_driver [[$inst findITerm SI] getNet]]
  if {$driver eq "" || [[$driver getInst] findITerm SI] eq "NULL"} {
    continue
  }
  set slack [get_property [sta_pin $inst SI] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  lappend allowances [expr {$slack + [link_skew [[$driver getInst] getName] $name]}]
}
if {[llength $allowances] < 100} {
  error "only [llength $allowances] direct shift links to read the hold allowance from"
}
set allowances [lsort -real $allowances]
set allowance [lindex $allowances [expr {[llength $allowances] / 10}]]
set skew_limit [expr {$allowance - $hold_margin - $guard}]
puts [format "scan restitch: shift link allowance %.1f ps (tenth percentile of %d, median %.1f), skew limit %.1f ps" \
  $allowance [llength $allowances] [lindex $allowances [expr {[llength $allowances] / 2}]] $skew_limit]

# old chains off
# Buffers that placement repair put on a shift link drive nothing once the SI pins are free, and go with them.
set loose {}
set sinks {}
foreach name $flops {
  lappend sinks [[lindex [dict get $flop_data $name] 0] findITerm SI]
}
foreach index $indices {
  lappend sinks [[$block findInst scan_output_buffer_$index] findITerm A]
}
foreach sink $sinks {
  set net [$sink getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL" || [string match scan_input_buffer_* [$inst getName]] ||
        !([string match BUF* $master] || [string match HB* $master])} {
      break
    }
    lappend loose [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  $sink disconnect
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $loose] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [net_has_loads $output]} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
}

# leaves to chains, west to east by the leaf's centre, in whole leaves of about equal flop count
set centres {}
dict for {leaf members} $leaf_flops {
  set x 0.0
  set y 0.0
  foreach name $members {
    set x [expr {$x + [lindex [dict get $flop_data $name] 1]}]
    set y [expr {$y + [lindex [dict get $flop_data $name] 2]}]
  }
  set count [llength $members]
  set mean 0.0
  foreach name $members {
    lassign [dict get $flop_data $name] - - - early late
    set mean [expr {$mean + ($early + $late) / 2.0}]
  }
  lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}] [expr {$mean / $count}] $count]
}
set centres [lsort -real -index 1 $centres]
set chain_count [llength $indices]
set total [llength $flops]
set groups {}
set group {}
set taken 0
foreach entry $centres {
  set goal [expr {double($total) * ([llength $groups] + 1) / $chain_count}]
  set count [lindex $entry 4]
  if {[llength $groups] < $chain_count - 1 && [llength $group] &&
      abs($taken + $count - $goal) > abs($taken - $goal) && $taken + $count > $goal} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
  incr taken $count
}
lappend groups $group
if {[llength $groups] != $chain_count} {
  error "leaves cut into [llength $groups] groups for $chain_count chains"
}

proc distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# flops of one leaf from the one nearest a point, each to the nearest left
proc leaf_order {leaf x y} {
  set left [dict get $::leaf_flops $leaf]
  set order {}
  while {[llength $left]} {
    set best ""
    foreach name $left {
      lassign [dict get $::flop_data $name] - fx fy
      set gap [distance $x $y $fx $fy]
      if {$best eq "" || $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [dict get $::flop_data $best] - x y
  }

  # The nearest-first path is shortened by reversing stretches of it, with its first flop kept.
  set points [lmap name $order {lrange [dict get $::flop_data $name] 1 2}]
  set count [llength $order]
  for {set pass 0} {$pass < 8} {incr pass} {
    set better 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set before [distance $ax $ay $bx $by]
        set after [distance $ax $ay $cx $cy]
        if {$j < $count - 1} {
          lassign [lindex $points [expr {$j + 1}]] ex ey
          set before [expr {$before + [distance $cx $cy $ex $ey]}]
          set after [expr {$after + [distance $bx $by $ex $ey]}]
        }
        if {$after < $before} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          lassign [lindex $points $i] bx by
          set better 1
        }
      }
    }
    if {!$better} {
      break
    }
  }
  return $order
}

# leaf order in a chain
# The next leaf is the nearest one whose link stays inside the skew limit, taken from the leaves whose mean clock
# lies within a few ps of the latest one left, so that no late leaf is left behind where every way into it would
# need hold padding. Where no leaf of that window qualifies, the nearest of the window is taken and repair pads it.
set window 3.0
set chains {}
set predicted_misses 0
foreach index $indices group $groups {
  set input_box [[$block findInst scan_input_buffer_$index] getBBox]
  set x [$input_box xMin]
  set y [$input_box yMin]
  set left [lsort -real -decreasing -index 1 [lmap entry $group {list [lindex $entry 0] [lindex $entry 3]}]]
  set order {}
  set exit ""
  while {[llength $left]} {
    set latest [lindex $left 0 1]
    set choice ""
    set fallback ""
    foreach entry $left {
      lassign $entry leaf mean
      if {$mean < $latest - $window} {
        break
      }
      set entry_flop ""
      foreach name [dict get $leaf_flops $leaf] {
        lassign [dict get $flop_data $name] - fx fy
        set gap [distance $x $y $fx $fy]
        if {$entry_flop eq "" || $gap < $entry_gap} {
          set entry_flop $name
          set entry_gap $gap
        }
      }
      if {$fallback eq "" || $entry_gap < $fallback_gap} {
        set fallback $leaf
        set fallback_gap $entry_gap
      }
      if {$exit ne "" && [link_skew $exit $entry_flop] > $skew_limit} {
        continue
      }
      if {$choice eq "" || $entry_gap < $choice_gap} {
        set choice $leaf
        set choice_gap $entry_gap
      }
    }
    if {$choice eq ""} {
      set choice $fallback
      incr predicted_misses
    }
    set members [leaf_order $choice $x $y]
    lappend order {*}$members
    set exit [lindex $members end]
    lassign [dict get $flop_data $exit] - x y
    set left [lsearch -all -inline -not -index 0 -exact $left $choice]
  }

  # A chain never ends on the first stage of a synchronizer.
  if {[string match {*.stage1$*} [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# stitching
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inversions, then the flops from scan_in to scan_out"
set wire 0
set worst_skew ""
foreach index $indices order $chains {
  set input_buffer [$block findInst scan_input_buffer_$index]
  set output_buffer [$block findInst scan_output_buffer_$index]
  set shift_net [[$input_buffer findITerm Y] getNet]
  set previous ""
  foreach name $order {
    lassign [dict get $flop_data $name] flop fx fy
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $shift_net
    }
    if {$previous ne ""} {
      lassign [dict get $flop_data $previous] - px py
      incr wire [distance $px $py $fx $fy]
      set skew [link_skew $previous $name]
      if {$worst_skew eq "" || $skew > $worst_skew} {
        set worst_skew $skew
      }
    }
    set previous $name
  }
  [$output_buffer findITerm A] connect $shift_net

  puts $record "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order] [llength $order]"
  foreach name $order {
    puts $record [unescaped $name]
  }
}
close $record

set lengths [lmap order $chains {llength $order}]
puts [format "scan restitch: %d chains of %d to %d flops over %d leaves, %d shift buffers removed" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict size $leaf_flops] $removed]
puts [format "scan restitch: %d links predicted to miss, worst link skew %.1f ps, flop to flop wire %.0f um" \
  $predicted_misses $worst_skew [ord::dbu_to_microns $wire]]
