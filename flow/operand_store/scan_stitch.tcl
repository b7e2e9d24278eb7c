# top scan chains by location
# Chains 0 to 6 take the core_clk flops and chain 7 the cfg_clk flops, so no chain mixes clocks. Every flop of the
# top is clocked on the rising edge, so no chain changes edge and none needs a lock-up latch. The scan ports lie on
# the east edge. The core_clk flops are cut into bands of equal count, south to north, and a chain runs west
# through the south half of its band and back east through the north half, so that both of its ends lie at the
# east edge. SDFH has only QN, so every flop inverts the shifted data. scan_chains.txt beside the results lists each
# chain's flops from scan_in to scan_out with its count of inversions, for the shift simulation.
set block [ord::get_db_block]
set db [ord::get_db]
set band_width [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}

proc unescaped {name} {
  string map {\\ {}} $name
}

# clock root and inversions in front of a flop, through buffers, inverters and clock gates
proc clock_root {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master, which the stitching does not follow"
    }
  }
}

# chain ports
# The top's own chains are those whose scan input drives nothing; the others go to the partitions.
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$net getITerms]] != 0} {
    error "scan_in\[$index\] already drives [llength [$net getITerms]] pins"
  }
}

# scan flops by clock, as distance from the east edge and position along it
set flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_c* [$inst getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root, which has no chain"
  }
  if {$inversions % 2} {
    error "[$inst getName] is clocked on the falling edge of $root: its chain would need a lock-up latch"
  }
  set box [$inst getBBox]
  set inward [expr {[$core xMax] - ([$box xMin] + [$box xMax]) / 2}]
  set along [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops $root [list $inst $inward $along]
}

# bands south to north, then a west run and an east run in each
proc chain_order {stripe band_width} {
  set half [expr {[llength $stripe] / 2}]
  set order {}
  foreach run [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {west east} {
    set banded {}
    foreach flop $run {
      set column [expr {int([lindex $flop 1] / $band_width)}]
      set along [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      if {$direction eq "east"} {
        set column [expr {-$column}]
        set along [expr {-$along}]
      }
      lappend banded [list $column $along [lindex $flop 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend order [lindex $entry 2]
    }
  }

  # A chain never ends on the first stage of a synchronizer. The last flop that is none moves to the end, since the
  # reset synchronizers' first stages can stand side by side at a chain's end.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match {*.stage1$*} [[lindex $order $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "a chain of synchronizer first stages alone"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  return $order
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  set members [lsort -integer -index 2 [dict get $flops $clock]]
  set count [llength $indices]
  set start 0
  foreach index $indices position [lsearch -all $indices *] {
    set length [expr {[llength $members] / $count + ($position < [llength $members] % $count)}]
    dict set chains $index [chain_order [lrange $members $start [expr {$start + $length - 1}]] $band_width]
    incr start $length
  }
}

# stitching
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch false
}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inversions, then the flops from scan_in to scan_out"
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set order [dict get $chains $index]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]

  # the output is tied low until the chain is stitched
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 1} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie
  }

  # port buffers at the pins, LVT like those of the other ports
  set port_buffer BUFx2_ASAP7_75t_L
  foreach bterm [list $in_bterm $out_bterm] kind {input output} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_${kind}_buffer_$index"]
    set box [$bterm getBBox]
    set height [[$buffer getMaster] getHeight]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    dict set buffers $kind $buffer
  }
  set input_buffer [dict get $buffers input]
  set output_buffer [dict get $buffers output]
  [$input_buffer findITerm A] connect [$in_bterm getNet]
  # A net named like an instance hides its parasitics from the timer's SPEF reader.
  set shift_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$input_buffer findITerm Y] connect $shift_net
  [$output_buffer findITerm Y] connect $out_net

  # flop to flop through SI
  set inversions 0
  foreach flop $order {
    set scan_in_pin [$flop findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $shift_net
    }
    incr inversions
  }
  [$output_buffer findITerm A] connect $shift_net

  puts $record "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order] $inversions"
  foreach flop $order {
    puts $record [unescaped [$flop getName]]
  }
}
close $record

# the tie-low net of the swap is now empty
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      error "[$inst getName] was left out of every chain"
    }
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}

# supplies of the new scan buffers
global_connect

foreach index [dict keys $chains] {
  puts "scan stitch: chain $index on [lindex $chain_clocks $index], [llength [dict get $chains $index]] flops"
}
