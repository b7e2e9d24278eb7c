# the supply straps that feed the macros where their pins take the current
# Each M6 pin strap of a partition needs an M7 strap of its net across it within reach of the strap's middle, and
# each descriptor SRAM needs M5 and M7 straps of both nets across its rails' middles and M8 straps of both nets over
# it. Stops the flow where a strap is missing, so that a change of the grid or the floorplan cannot lose them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]

# a macro's supply pin shapes on one layer, in the top's coordinates, in database units
proc check_pin_boxes {inst net layer} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set corners {}
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        switch [$inst getOrient] {
          R0 { lappend corners [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
          MY { lappend corners [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}] }
          MX { lappend corners [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}] }
          R180 { lappend corners [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}] }
          default { error "[$inst getName] has orientation [$inst getOrient]" }
        }
      }
      lassign $corners x0 y0 x1 y1
      lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $boxes
}

# the net's straps on a layer, as boxes
proc check_straps {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# 1 if an upright strap reaches within reach of x and spans y0 to y1
proc check_upright {straps x y0 y1 reach} {
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 - $reach <= $x && $x <= $sx1 + $reach && $sy0 <= $y0 && $y1 <= $sy1} {
      return 1
    }
  }
  return 0
}

set failures {}
set checked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {bank_partition fakeram7_64x28}} {
    continue
  }
  set name [$inst getName]
  foreach net {VDD VSS} {
    if {$master eq "bank_partition"} {
      set m7 [check_straps $net M7]
      foreach pin [check_pin_boxes $inst $net M6] {
        lassign $pin x0 y0 x1 y1
        incr checked
        if {![check_upright $m7 [expr {($x0 + $x1) / 2}] $y0 $y1 $reach]} {
          lappend failures "$name $net: no M7 strap across the middle of its M6 pin strap at y [expr {double($y0) / $dbu}]"
        }
      }
    } else {
      set m5 [check_straps $net M5]
      set m7 [check_straps $net M7]
      set rails [check_pin_boxes $inst $net M4]
      set bottom [tcl::mathfunc::min {*}[lmap rail $rails {lindex $rail 1}]]
      set top [tcl::mathfunc::max {*}[lmap rail $rails {lindex $rail 3}]]
      foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        incr checked
        if {![check_upright $m5 [expr {($x0 + $x1) / 2}] $y0 $y1 $reach]} {
          lappend failures "$name $net: no M5 strap across the middle of its M4 rail at y [expr {double($y0) / $dbu}]"
        }
      }
      set middle [expr {([lindex $rails 0 0] + [lindex $rails 0 2]) / 2}]
      set inner [expr {round(0.5 * $dbu)}]
      incr checked
      if {![check_upright $m7 $middle [expr {$bottom + $inner}] [expr {$top - $inner}] $reach]} {
        lappend failures "$name $net: no M7 strap over the middle of its rails"
      }
      set box [$inst getBBox]
      set over 0
      foreach strap [check_straps $net M8] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 <= $middle && $middle <= $sx1 && $sy0 >= [$box yMin] && $sy1 <= [$box yMax]} {
          set over 1
        }
      }
      incr checked
      if {!$over} {
        lappend failures "$name $net: no M8 strap over the SRAM"
      }
    }
  }
}
puts "supply straps at the macros' pins: $checked places checked, [llength $failures] missing"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  error "supply straps missing at [llength $failures] places"
}
