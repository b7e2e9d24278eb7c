set net_name $::env(IR_NET)
set out_dir $::env(IR_OUT)
set limit_pct $::env(IR_LIMIT_PCT)
set load_model $::env(IR_LOAD)
if {$load_model ni {spread pins}} {
  error "IR_LOAD is $load_model, not spread or pins"
}
set layout $::env(IR_LAYOUT)
set lefs [expr {[info exists ::env(IR_LEFS)] ? $::env(IR_LEFS) : {}}]
foreach input [list $layout {*}$lefs $::env(IR_POWER) $::env(IR_PARTITION_REPORT) \
                 $::env(IR_PARTITION_IR)/$net_name.current.csv] {
  if {![file readable $input] || [file size $input] == 0} {
    error "missing input $input"
  }
}
file mkdir $out_dir

# layout, as a database or as DEF over its LEFs
if {[file extension $layout] eq ".def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $layout"
}
set nominal $::env(IR_SUPPLY_V)
set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $nominal}]

# sheet and cut resistances, given as M1=1.268,...,V8=6.3
set ohms {}
foreach item [split $::env(IR_OHMS) ,] {
  lassign [split $item =] layer value
  if {[$tech findLayer $layer] eq "NULL" || ![string is double -strict $value]} {
    error "IR_OHMS holds $item"
  }
  dict set ohms $layer $value
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $nominal }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# power of the top's own instances
set watts {}
set power_file [open $::env(IR_POWER)]
gets $power_file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$::env(IR_POWER) has no instance and total_w columns"
}
while {[gets $power_file line] >= 0} {
  set fields [split $line \t]
  set value [lindex $fields end]
  if {![string is double -strict $value]} {
    error "unreadable power in $::env(IR_POWER): $line"
  }
  dict set watts [lindex $fields 0] $value
}
close $power_file
if {[dict size $watts] == 0} {
  error "no instance power in $::env(IR_POWER)"
}

# supply loads that the specification adds to a macro's own power
foreach {master milliwatts} [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {}}] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $watts $name]} {
        error "no power for $name in $::env(IR_POWER)"
      }
      dict set watts $name [expr {[dict get $watts $name] + $milliwatts / 1000.0}]
    }
  }
}

# partition power
package require json
set report_file [open $::env(IR_PARTITION_REPORT)]
set report [json::json2dict [read $report_file]]
close $report_file
set partition_watts [expr {[dict get $report figures power_mw] / 1000.0}]

# the partition's own load on its supply straps
# The partition's analysis feeds its M6 straps as ideal sources, so the current of each M5-M6 via is what that
# point of a strap gives to the partition below.
set profile {}
set profile_total 0.0
set profile_file [open $::env(IR_PARTITION_IR)/$net_name.current.csv]
gets $profile_file header
if {![string match "Node0 Layer,*,Current" $header]} {
  error "$::env(IR_PARTITION_IR)/$net_name.current.csv has no segment currents"
}
while {[gets $profile_file line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
  if {$layer0 eq "M5" && $layer1 eq "M6"} {
    lappend profile $x1 $y1 $current
    set profile_total [expr {$profile_total + $current}]
  }
}
close $profile_file
if {$profile_total <= 0} {
  error "no M5-M6 via current in $::env(IR_PARTITION_IR)/$net_name.current.csv"
}

# a point of a macro's outline in the top's coordinates
proc place_point {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
  }
  error "[$inst getName] has orientation [$inst getOrient]"
}

# A macro's supply pin shapes stay in the grid as the net's own wires. Where its pin leaves the net, no ideal
# connection joins the shapes. Returns the shapes as layer and box.
proc pins_to_wires {inst net disconnect} {
  set iterm [$inst findITerm [$net getName]]
  set wire [odb::dbSWire_create $net ROUTED]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lassign [place_point $inst [$geometry xMin] [$geometry yMin]] x0 y0
      lassign [place_point $inst [$geometry xMax] [$geometry yMax]] x1 y1
      set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      odb::dbSBox_create $wire [$geometry getTechLayer] {*}$box STRIPE
      lappend shapes [$geometry getTechLayer] $box
    }
  }
  if {$disconnect} {
    $iterm disconnect
  }
  return $shapes
}

# A load point is a cell of one pin, a square on a supply shape of the same width, which joins the shape below it.
# Its master comes from a LEF of its own, so that the timer knows it.
proc load_master {net layer side} {
  global out_dir
  set name load_[$net getName]_[$layer getName]_$side
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    return $master
  }
  set microns [expr {double($side) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set lef [open $out_dir/$name.lef w]
  puts $lef "VERSION 5.8 ;\nMACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $microns BY $microns ;"
  puts $lef "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT\n      LAYER [$layer getName] ;"
  puts $lef "        RECT 0 0 $microns $microns ;\n    END\n  END [$net getName]\nEND $name\nEND LIBRARY"
  close $lef
  read_lef -library $out_dir/$name.lef
  return [[ord::get_db] findMaster $name]
}

set load_count 0
set kinds {}
proc add_load {kind net layer side x y watts_of_load} {
  global block load_count watts kinds
  set half [expr {$side / 2}]
  set load [odb::dbInst_create $block [load_master $net $layer $side] macro_load_[incr load_count]]
  $load setLocation [expr {$x - $half}] [expr {$y - $half}]
  $load setPlacementStatus PLACED
  [$load findITerm [$net getName]] connect $net
  dict set watts [$load getName] $watts_of_load
  dict set kinds [$load getName] $kind
}

# partitions, loaded as their own analysis draws
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_partition"} {
    continue
  }
  lappend partitions [$inst getName]
  dict set watts [$inst getName] $partition_watts
  if {$load_model eq "pins"} {
    continue
  }
  dict set watts [$inst getName] 0.0
  set strap_layer [lindex [pins_to_wires $inst $net 1] 0]
  set side [expr {round(0.288 * $dbu)}]
  foreach {x y current} $profile {
    lassign [place_point $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] px py
    add_load partition $net $strap_layer $side $px $py [expr {$partition_watts * $current / $profile_total}]
  }
}
if {[llength $partitions] != 4} {
  error "expected four bank_partition instances, found [llength $partitions]"
}

# other macros, loaded evenly along their supply pins, a point every micron
# Their pins stay on the net, which ties the pin shapes together as the macro's own grid does. An edge rail of an
# SRAM can have no via of its own.
set spread_macros [expr {[info exists ::env(IR_SPREAD_MACROS)] ? $::env(IR_SPREAD_MACROS) : {}}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $spread_macros} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lappend macros $name
  if {$load_model eq "pins"} {
    continue
  }
  set shapes [pins_to_wires $inst $net 0]
  set length 0
  foreach {layer box} $shapes {
    lassign $box x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  set macro_watts [dict get $watts $name]
  dict set watts $name 0.0
  foreach {layer box} $shapes {
    lassign $box x0 y0 x1 y1
    set along [expr {max($x1 - $x0, $y1 - $y0)}]
    set side [expr {min($x1 - $x0, $y1 - $y0)}]
    set points [expr {max(1, $along / $dbu)}]
    for {set point 0} {$point < $points} {incr point} {
      set offset [expr {round(($point + 0.5) * $along / $points)}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set x [expr {$x0 + $offset}]
        set y [expr {($y0 + $y1) / 2}]
      } else {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {$y0 + $offset}]
      }
      add_load macro $net $layer $side $x $y [expr {$macro_watts * $along / $length / $points}]
    }
  }
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}
analyze_power_grid -net $net_name -source_type FULL -voltage_file $out_dir/$net_name.voltage.csv \
  -enable_em -em_outfile $out_dir/$net_name.current.csv

# worst drop, on the partitions' straps, at the other macros' pins and at the top's own cells
set places {partition macro cell}
set worst {}
foreach place $places {
  dict set worst $place 0.0
  dict set worst ${place}_at none
}
set voltage_file [open $out_dir/$net_name.voltage.csv]
gets $voltage_file header
set rows 0
while {[gets $voltage_file line] >= 0} {
  lassign [split $line ,] name terminal layer x y voltage
  if {![string is double -strict $voltage]} {
    error "unreadable voltage in $out_dir/$net_name.voltage.csv: $line"
  }
  incr rows
  if {[dict exists $kinds $name]} {
    set place [dict get $kinds $name]
  } elseif {$name in $partitions} {
    set place partition
  } elseif {[string map {\\ {}} $name] in $macros} {
    set place macro
  } else {
    set place cell
  }
  set drop [expr {abs($voltage - $volts) * 1000.0}]
  if {$drop > [dict get $worst $place]} {
    dict set worst $place $drop
    dict set worst ${place}_at "$name ($x, $y)"
  }
}
close $voltage_file
if {$rows == 0} {
  error "no voltages in $out_dir/$net_name.voltage.csv"
}

set summary [open $out_dir/$net_name.summary.txt w]
set failed 0
foreach place $places {
  set pct [expr {[dict get $worst $place] / ($nominal * 10.0)}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set line [format "%s %-4s %-9s drop %5.2f mV %.3f%% (at most %s%%) at %s, macros loaded at %s" $verdict \
              $net_name $place [dict get $worst $place] $pct $limit_pct [dict get $worst ${place}_at] $load_model]
  puts $line
  puts $summary $line
}
close $summary
if {$failed} {
  exit 1
}
