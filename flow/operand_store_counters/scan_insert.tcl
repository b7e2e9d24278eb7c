# new flops into the start's chains
set chain_names [dict create]
set chain_lines [dict create]
set record [open $::env(SCAN_CHAINS_START)]
while {[gets $record line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set chain_names $index {}
    continue
  }
  dict lappend chain_names $index $line
}
close $record
set chains [dict create]
dict for {index names} $chain_names {
  set members {}
  foreach name $names {
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
      error "chain $index lists $name, which the start has not"
    }
    lappend members $inst
  }
  dict set chains $index $members
}

# the cfg_clk chain is the last, as in the start
set cfg_chain [expr {[dict size $chains] - 1}]
set core_new {}
set cfg_new {}
foreach inst $new_flops {
  if {[string match u_control_cfg.* [$inst getName]]} {
    lappend cfg_new $inst
  } else {
    lappend core_new $inst
  }
}
set limit [expr {([llength $core_new] + 2) / 3}]
set added [dict create]
set links [dict create]
foreach group [list $core_new $cfg_new] candidates [list [lrange [lsort -integer [dict keys $chains]] 0 end-1] $cfg_chain] {
  foreach inst $group {
    set point [center $inst]
    set best ""
    foreach index $candidates {
      if {[llength $candidates] > 1 && [dict exists $added $index] && [dict get $added $index] >= $limit} {
        continue
      }
      set position 0
      foreach member [dict get $chains $index] {
        set d [distance $point [center $member]]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $index $position]
        }
        incr position
      }
    }
    lassign $best d index position
    dict incr added $index
    dict lappend links [list $index $position] $inst
  }
}

# each link's new flops by nearest neighbour from the link's first flop
set inserted [dict create]
dict for {link flops} $links {
  lassign $link index position
  set from [center [lindex [dict get $chains $index] $position]]
  set order {}
  while {[llength $flops]} {
    set best 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[distance $from [center [lindex $flops $i]]] < [distance $from [center [lindex $flops $best]]]} {
        set best $i
      }
    }
    lappend order [lindex $flops $best]
    set from [center [lindex $flops $best]]
    set flops [lreplace $flops $best $best]
  }
  dict set inserted $index $position $order
}

# stitching
# The link's next scan input, a flop's SI or the chain's output buffer, moves to the last new flop's output.
dict for {index positions} $inserted {
  set members [dict get $chains $index]
  foreach position [lsort -integer -decreasing [dict keys $positions]] {
    set order [dict get $positions $position]
    set first [lindex $members $position]
    if {$position + 1 < [llength $members]} {
      set next_pin [[lindex $members [expr {$position + 1}]] findITerm SI]
    } else {
      set next_pin [[$block findInst "scan_output_buffer_$index"] findITerm A]
    }

    # The link may pass hold buffers and the inverter pairs of repair, which stay in front of the new flops.
    set shift_net [$next_pin getNet]
    set net $shift_net
    set inversions 0
    while {$net ne [[$first findITerm QN] getNet]} {
      set source [driver $net]
      if {$source eq "" || ![regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName] -> kind]} {
        error "chain $index is not stitched from [$first getName] to [[$next_pin getInst] getName] as recorded"
      }
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
      error "the link from [$first getName] in chain $index inverts"
    }
    foreach inst $order {
      [$inst findITerm SI] connect $shift_net
      set shift_net [[$inst findITerm QN] getNet]
    }
    $next_pin disconnect
    $next_pin connect $shift_net
    set members [linsert $members [expr {$position + 1}] {*}$order]
  }
  dict set chains $index $members
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inversions, then the flops from scan_in to scan_out"
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  puts $record "chain $index scan_in\[$index\] scan_out\[$index\] [llength $members] [llength $members]"
  foreach inst $members {
    puts $record [unescaped [$inst getName]]
  }
}
close $record
foreach index [lsort -integer [dict keys $chains]] {
  puts "counters eco: chain $index has [llength [dict get $chains $index]] flops, [expr {[dict exists $added $index] ? [dict get $added $index] : 0}] of them new"
}
