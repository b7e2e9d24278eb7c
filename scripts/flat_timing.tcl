set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set_thread_count $::env(FLAT_THREADS)

# libraries of one corner
# The cell libraries come first, because they set the session's units (ps, fF) and the SRAM views are in ns.
set libraries $::env(FLAT_LIBS)
foreach library $libraries {
  read_liberty $library
}

# both levels linked
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes operand_store]} {
  error "the netlists do not link: a cell is in no library and no module"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]
      || [get_property $instance ref_name] ne "bank_partition"} {
    error "$partition is not a linked bank_partition"
  }
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# pins and ports that a driver's net reaches, itself left out
proc load_count {name} {
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_ports -quiet -of_objects $net]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      incr loads
    }
  }
  expr {$loads - ([get_ports -quiet $name] ne "")}
}

# parasitics, each partition's file under its instance
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Drivers without loads (unused inputs, spare outputs of adder cells) have no net in a SPEF, so they are left out.
# Every other driver must be annotated in full.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded {}
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list unannotated
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set list partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $list eq ""} {
    continue
  }
  if {$list eq "partial"} {
    lappend partial $name
    continue
  }
  if {[load_count $name]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}

# constraints
# Port budgets follow the built tree, and the SDC sets the reference pin from every register of the flat design,
# the partitions' too.
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
source [file join $constraints operand_store.$mode.sdc]
set_propagated_clock [all_clocks]

# The partition's constraints give its 256x64 SRAMs, which have a typical view only, the wider derate. The top's
# constraints do not name them, so it is set here. The partition has no other exceptions: its case analysis on
# scan_en comes from the top's, and its port budgets give way to the paths themselves.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {[info exists flat_load_only] && $flat_load_only} {
  return
}

# a register without a clock or a loop would drop out of the checks unseen
with_output_to_variable setup_text {check_setup -verbose -no_clock -multiple_clock -loops -unconstrained_endpoints}
set setup_faults {}
set spare_unclocked {}
set heading ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $heading eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[string match *unconstrained* $heading] && $port ne "" && [get_property $port direction] eq "input"
      && ![load_count $name]} {
    continue
  }
  # A spare flop sits behind its cluster's clock gate, whose enable is tied low, so the timer sees no clock edge.
  if {[string match *unclocked* $heading] && [regexp {^(u_partition\d/)?spare_c\d+_flop\d/CLK$} $name]} {
    lappend spare_unclocked $name
    continue
  }
  lappend setup_faults "$heading $name"
}

# level of a pin: the partition that holds it, or the top
proc pin_level {name} {
  if {[regexp {^(u_partition\d)/} $name -> partition]} {
    return $partition
  }
  return top
}

proc path_line {path_end} {
  format "%9.2f  %s -> %s" [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

proc path_levels {path_end} {
  lsort -unique [lmap point [get_property $path_end points] {pin_level [get_full_name [get_property $point pin]]}]
}

# figures
set here [list [pwd]/ ""]
set lines [list "flat timing, corner $corner, mode $mode (written by scripts/flat_timing.tcl)" ""]
lappend lines "top netlist          [string map $here $::env(FLAT_TOP_NETLIST)]"
lappend lines "top parasitics       [string map $here $::env(FLAT_TOP_SPEF)]"
lappend lines "partition netlist    [string map $here $::env(FLAT_PARTITION_NETLIST)]"
lappend lines "partition parasitics [string map $here $::env(FLAT_PARTITION_SPEF)], read under [join $partitions {, }]"
lappend lines "libraries            [llength $libraries] files at $corner"
lappend lines "constraints          [file join $constraints operand_store.$mode.sdc]"
lappend lines "leaf cells           $leaf_cells"
lappend lines "parasitics           [llength $unannotated] loaded drivers unannotated, [llength $partial] partly,\
  [llength $unloaded] drivers without loads left out"
foreach clock {core_clk cfg_clk} variable {core_outside cfg_outside} {
  set reference [lindex [set $variable] end]
  with_output_to_variable arrival {report_arrival -digits 2 $reference}
  regexp "\\($clock \\^\\) r (\\S+)" $arrival -> window
  lappend lines [format "%-20s %s, clock arrival %s ps" "$clock ports from" [get_full_name $reference] $window]
}
lappend lines "constraint faults    [llength $setup_faults]"
lappend lines "spare flops unclocked behind their closed gates    [llength $spare_unclocked] (outside the function)"
foreach fault $setup_faults {
  lappend lines "  $fault"
}
lappend lines ""

set failures {}
if {[llength $unannotated] || [llength $partial]} {
  lappend failures "parasitics incomplete"
}
if {[llength $setup_faults]} {
  lappend failures "constraint faults"
}

lappend lines [format "%-6s %12s %16s %20s" check "worst ps" "total neg. ps" "violating endpoints"]
set row [list $corner $mode]
foreach check {setup hold} side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violating [sta::endpoint_violation_count $side]
  lappend lines [format "%-6s %12.2f %16.2f %20d" $check $worst $total $violating]
  lappend row [format %.2f $worst] [format %.2f $total] $violating
  if {$violating > 0 || $worst < 0} {
    lappend failures "$check violated"
  }
}

set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
set clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set data_pins [lmap pin [all_registers -data_pins] {get_full_name $pin}]
foreach partition $partitions {
  set partition_starts($partition) [get_pins [lsearch -all -inline -glob $clock_pins $partition/*]]
  set partition_ends($partition) [get_pins [lsearch -all -inline -glob $data_pins $partition/*]]
}
foreach check {setup hold} side {max min} {
  lappend lines "" "worst $check paths (slack ps, startpoint -> endpoint)"
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 4] {
    lappend lines [path_line $path_end]
  }

  lappend lines "" "worst $check paths across a partition edge"
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path_end [lrange $ends 0 4] {
    lappend lines [path_line $path_end]
  }
  lappend row [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "-"}]

  # a path from a partition back into it through the top crosses its edge, so it is not counted as inside
  lappend lines "" "worst $check path inside each partition"
  set inside_worst ""
  foreach partition $partitions {
    set found ""
    set candidates [find_timing_paths -path_delay $side -from $partition_starts($partition) \
      -to $partition_ends($partition) -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $candidates {
      if {[path_levels $path_end] eq [list $partition]} {
        set found $path_end
        break
      }
    }
    if {$found eq ""} {
      lappend lines "  $partition: none of its 50 worst paths stays inside"
      continue
    }
    lappend lines [path_line $found]
    set slack [get_property $found slack]
    if {$inside_worst eq "" || $slack < $inside_worst} {
      set inside_worst $slack
    }
  }
  lappend row [expr {$inside_worst eq "" ? "-" : [format %.2f $inside_worst]}]
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
lappend row [format %.0f $seconds]
if {[llength $failures]} {
  lappend row FAIL
  set verdict "FAIL: [join [lsort -unique $failures] {, }]"
} else {
  lappend row pass
  set verdict pass
}
lappend lines "" [format "run time %.0f s" $seconds] "result: $verdict"

set report [open $::env(FLAT_REPORT).txt w]
puts $report [join $lines \n]
close $report
set summary [open $::env(FLAT_REPORT).row w]
puts $summary [join $row " "]
close $summary
puts [join $lines \n]

if {[llength $failures]} {
  error "flat timing at $corner in $mode: $verdict"
}
