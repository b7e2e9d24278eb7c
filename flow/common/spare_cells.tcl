# spare clusters on a staggered grid over the logic rows
# Grid points lie SPARE_PITCH_UM apart in x, every second column shifted by that much in y, and 2 * SPARE_PITCH_UM
# apart within a column, so each point is nearest for a diamond of that Manhattan radius. A point whose diamond
# touches free rows takes a cluster at the nearest free place in two rows of its own, clear of SPARE_KEEPOUTS_UM and
# of placement regions.
# The clusters are fixed before global placement, with the spare gate's clock on core_clk, so that the tree builder
# takes it as a sink. Only the ties and their nets are made dont-touch here, because repair would otherwise give
# every tied pin a tie cell of its own. The rest waits for the tree, which must be free to connect the gates.
# The flow sources this file inside a procedure, so the names that the procedures below share are global.
global block db dbu pitch reach cluster high_kinds keepouts rows row_height rows_at site_width taken lower upper \
  width core_clock count centres samples
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]

set cluster {}
set list_file [open [file join [file dirname [info script]] spare_cluster.txt]]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line kind master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  lappend cluster [list $kind $master]
}
close $list_file

# Inputs of the flops and the gate go low, so the gate never opens. Logic inputs are shared between the two ties,
# at most 18 pins each.
set high_kinds {nand0 nand1 ao22 oai22 ao32}

# keep-outs
set keepouts {}
foreach {x0 y0 x1 y1} [expr {[info exists ::env(SPARE_KEEPOUTS_UM)] ? $::env(SPARE_KEEPOUTS_UM) : ""}] {
  lappend keepouts [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

proc in_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {[overlaps $x0 $x1 $kx0 $kx1] && [overlaps $y0 $y1 $ky0 $ky1]} {
      return 1
    }
  }
  return 0
}

# rows and what already stands on them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 0]}]
set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [lindex $row 0] $row
}
set site_width [[[lindex $rows 0 4] getSite] getWidth]

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round(2 * $dbu)}]
    set box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  } else {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $box x0 y0 x1 y1
  foreach row $rows {
    set y [lindex $row 0]
    if {[overlaps $y [expr {$y + $row_height}] $y0 $y1]} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  foreach row $rows {
    set y [lindex $row 0]
    if {[overlaps $y [expr {$y + $row_height}] $y0 $y1]} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {[overlaps $y [expr {$y + $row_height}] [$box yMin] [$box yMax]]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# the cluster in two rows of about equal width
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach cell [lsort -decreasing -integer -index 2 [lmap cell $cluster {
    list {*}$cell [[lindex $cell 1] getWidth]}]] {
  if {$lower_width <= $upper_width} {
    lappend lower $cell
    incr lower_width [lindex $cell 2]
  } else {
    lappend upper $cell
    incr upper_width [lindex $cell 2]
  }
}
set width [expr {max($lower_width, $upper_width)}]

# the free x nearest to a target in one row, or -1
proc free_x {row target width} {
  lassign $row y row_x0 row_x1
  set busy [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
  set gaps {}
  set start $row_x0
  foreach interval $busy {
    lassign $interval x0 x1
    if {$x0 > $start} {
      lappend gaps [list $start [expr {min($x0, $row_x1)}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $row_x1} {
    lappend gaps [list $start $row_x1]
  }
  set best -1
  set best_cost {}
  foreach gap $gaps {
    lassign $gap g0 g1
    set g0 [expr {$row_x0 + int(ceil(double($g0 - $row_x0) / $::site_width)) * $::site_width}]
    if {$g1 - $g0 < $width} {
      continue
    }
    set x [expr {min(max($target, $g0), $g1 - $width)}]
    set x [expr {$row_x0 + (($x - $row_x0) / $::site_width) * $::site_width}]
    if {$x < $g0} {
      set x $g0
    }
    set cost [expr {abs($x - $target)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $x
      set best_cost $cost
    }
  }
  return $best
}

# nearest pair of rows with a common free place, as {x lower upper} or {}
proc find_place {target_x target_y width reach} {
  set best {}
  set best_cost {}
  foreach row $::rows {
    set above [expr {[lindex $row 0] + $::row_height}]
    set dy [expr {abs($above - $target_y)}]
    if {$dy > $reach || ($best_cost ne "" && $dy >= $best_cost) || ![dict exists $::rows_at $above]} {
      continue
    }
    foreach next [dict get $::rows_at $above] {
      set x [free_x $row [expr {$target_x - $width / 2}] $width]
      if {$x >= 0 && [free_x $next $x $width] != $x} {
        set x [free_x $next [expr {$target_x - $width / 2}] $width]
        if {$x >= 0 && [free_x $row $x $width] != $x} {
          set x -1
        }
      }
      if {$x < 0} {
        continue
      }
      set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
      if {$cost <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
        set best [list $x $row $next]
        set best_cost $cost
      }
    }
  }
  return $best
}

# grid points whose diamond touches a free row
set core [$block getCoreArea]
set points {}
set column 0
for {set x [$core xMin]} {$x < [$core xMax] + $pitch} {incr x $pitch} {
  set y0 [expr {[$core yMin] + ($column % 2) * $pitch}]
  for {set y $y0} {$y < [$core yMax] + $pitch} {incr y [expr {2 * $pitch}]} {
    lappend points [list $x $y]
  }
  incr column
}

proc diamond_has_rows {x y reach} {
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set half [expr {$reach - $dy}]
    set x0 [expr {max($row_x0, $x - $half)}]
    set x1 [expr {min($row_x1, $x + $half)}]
    if {$x1 - $x0 >= $::width && ![in_keepout $x0 $row_y $x1 [expr {$row_y + $::row_height}]]} {
      return 1
    }
  }
  return 0
}

set core_clock [$block findNet core_clk]
if {$core_clock eq "NULL"} {
  error "no core_clk net for the spare clock gates"
}

proc add_cluster {place} {
  global block lower upper high_kinds core_clock count centres
  lassign $place place_x lower_row upper_row
  set prefix [format spare_c%03d $count]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  foreach part [list $lower $upper] row [list $lower_row $upper_row] {
    set row_y [lindex $row 0]
    set cell_x $place_x
    foreach cell $part {
      lassign $cell kind master cell_width
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [[lindex $row 4] getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::taken $row_y [list $cell_x [expr {$cell_x + $cell_width}]]
      incr cell_x $cell_width
      switch -glob $kind {
        tiehi {
          [$inst findITerm H] connect $high
          $inst setDoNotTouch 1
        }
        tielo {
          [$inst findITerm L] connect $low
          $inst setDoNotTouch 1
        }
        gate {
          [$inst findITerm CLK] connect $core_clock
          [$inst findITerm ENA] connect $low
          [$inst findITerm SE] connect $low
          [$inst findITerm GCLK] connect $gated
        }
        flop* {
          [$inst findITerm CLK] connect $gated
          foreach pin {D SI SE} {
            [$inst findITerm $pin] connect $low
          }
        }
        default {
          set tie [expr {$kind in $high_kinds ? $high : $low}]
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
              [$inst findITerm [$mterm getName]] connect $tie
            }
          }
        }
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend centres [list [expr {$place_x + $::width / 2}] [lindex $upper_row 0]]
  incr count
}

set count 0
set centres {}
foreach point $points {
  lassign $point x y
  if {![diamond_has_rows $x $y $pitch]} {
    continue
  }
  set place [find_place $x $y $width $pitch]
  if {$place ne ""} {
    add_cluster $place
  }
}
set grid_count $count

# holes left by keep-outs and edges
# Rows are sampled every micron or so, outside SPARE_UNCOVERED_UM, and the farthest sample takes the next cluster
# until every sample lies within SPARE_REACH_UM of one.
set uncovered {}
foreach {x0 y0 x1 y1} [expr {[info exists ::env(SPARE_UNCOVERED_UM)] ? $::env(SPARE_UNCOVERED_UM) : ""}] {
  lappend uncovered [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}
set step [expr {round(1.08 * $dbu)}]
set samples {}
foreach row $rows {
  lassign $row row_y row_x0 row_x1
  if {($row_y - [lindex $rows 0 0]) % (4 * $row_height) != 0} {
    continue
  }
  set y [expr {$row_y + $row_height / 2}]
  for {set x [expr {$row_x0 + $step / 2}]} {$x < $row_x1} {incr x $step} {
    set outside 1
    foreach box $uncovered {
      lassign $box ux0 uy0 ux1 uy1
      if {$x >= $ux0 && $x <= $ux1 && $y >= $uy0 && $y <= $uy1} {
        set outside 0
        break
      }
    }
    if {$outside} {
      lappend samples [list $x $y]
    }
  }
}

proc distances {} {
  set result {}
  foreach sample $::samples {
    lassign $sample x y
    set nearest {}
    foreach centre $::centres {
      set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    lappend result $nearest
  }
  return $result
}

set reached [distances]
while {1} {
  set worst -1
  set worst_index -1
  foreach d $reached index [lsearch -all $reached *] {
    if {$d > $worst} {
      set worst $d
      set worst_index $index
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $samples $worst_index] x y
  set place [find_place $x $y $width $reach]
  if {$place eq ""} {
    error "spare cells: no free place within [expr {$reach / $dbu}] um of ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  add_cluster $place
  set centre [lindex $centres end]
  set reached [lmap sample $samples d $reached {
    expr {min($d, abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1]))}
  }]
}
global_connect

# revision field
# Its bit cells come from synthesis, and the unused cell of each pair has no load.
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts "spare cells: $count clusters of [llength $cluster] cells, $grid_count on the grid of [expr {double($pitch) / $dbu}] um"
