# scan chains by location
# Each scan input that drives nothing starts a chain, which the scan output of the same index ends. The flops are
# cut into vertical stripes of equal count, one a chain, west to east. A chain runs north through the west half of
# its stripe and back south through the east half, so that both of its ends lie at the pin edge. SDFH has only QN,
# so every flop inverts the shifted data. scan_chains.txt beside the results lists each chain's flops from scan_in
# to scan_out with its count of inversions, for the shift simulation. The partition orders its chains again by clock
# leaf once the tree is built (scan_restitch.tcl), and rewrites the record then.
set block [ord::get_db_block]
set db [ord::get_db]
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc scan_bus {block name} {
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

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
set chain_inputs {}
foreach port [scan_bus $block scan_in] {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] == 0} {
    lappend chain_inputs $port
  }
}
set chain_count [llength $chain_inputs]
if {$chain_count == 0} {
  error "no free scan input to start a chain"
}

# scan flops with their clocks
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_c* [$inst getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  dict incr roots "$root [expr {$inversions % 2 ? "falling" : "rising"}]"
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# One clock and one edge for the whole level, so no chain needs a lock-up latch.
if {[dict size $roots] != 1} {
  error "scan flops on more than one clock or edge ([dict keys $roots]): chains would need lock-up latches"
}

# stripes west to east, then a north run and a south run in each
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {[llength $flops] / $chain_count + ($chain < [llength $flops] % $chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set half [expr {$length / 2}]
  set order {}
  foreach run [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {north south} {
    set banded {}
    foreach flop $run {
      set band [expr {int([lindex $flop 2] / $band_height)}]
      set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      if {$direction eq "south"} {
        set band [expr {-$band}]
        set along [expr {-$along}]
      }
      lappend banded [list $band $along [lindex $flop 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend order [lindex $entry 2]
    }
  }

  # A chain never ends on the first stage of a synchronizer.
  if {[string match {*.stage1$*} [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# stitching
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch false
}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inversions, then the flops from scan_in to scan_out"
foreach port $chain_inputs order $chains {
  regexp {\[(\d+)\]} $port -> index
  set in_bterm [$block findBTerm $port]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$out_bterm eq "NULL"} {
    error "no scan_out\[$index\] to end the chain from $port"
  }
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
  set core [$block getCoreArea]
  foreach bterm [list $in_bterm $out_bterm] kind {input output} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_${kind}_buffer_$index"]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    $buffer setLocation $x [$core yMin]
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

  puts $record "chain $index $port scan_out\[$index\] [llength $order] $inversions"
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

set lengths [lmap order $chains {llength $order}]
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
