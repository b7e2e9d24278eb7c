# flat design as the flat timing loads it, constraints read
set flat_load_only 1
source scripts/flat_timing.tcl

if {[llength $unannotated] || [llength $partial]} {
  error "parasitics incomplete: [llength $unannotated] loaded drivers unannotated, [llength $partial] partly"
}

# mean clock arrival at a partition's own flops, midway between early and late as the port budgets take it
proc mean_clock_arrival_at {partition} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {![string match $partition/* [get_full_name $pin]]
        || ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] < 1000} {
    error "$partition: core_clk reaches only [llength $times] of its flops"
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# earliest core_clk arrival at a pin, rise or fall
proc earliest_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set earliest ""
  foreach {- edge times} [regexp -all -inline {\(core_clk (\^|v)\)((?: [rf] [-\d.]+:[-\d.]+)+)} $text] {
    foreach {- early} [regexp -all -inline {[rf] ([-\d.]+):} $times] {
      if {$edge eq "v"} {
        error "[get_full_name $pin] is reached from the falling edge of core_clk"
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
  }
  return $earliest
}

# The arrival is read at the partition's port buffer, the first leaf cell behind the pin, because a module pin
# has no timing node. The few ps of wire inside the partition are counted in, as they are in the partition's run.
proc port_loads {partition port} {
  set net [get_nets -quiet $partition/$port]
  if {$net eq ""} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"
}

# class of a top cell on the path, by the names that the flow gives
proc top_cell_class {instance} {
  foreach {class pattern} {
    hold {hold\d+}
    setup {(rebuffer|split)\d+}
    slew {(load_slew|max_cap|max_length|wire|fanout)\d+}
    port {(input|output)\d+|scan_(input|output)_buffer_\d+|(counters_)?port_buffer(\d*|_\d+)}
  } {
    if {[regexp "^$pattern\$" $instance]} {
      return $class
    }
  }
  return logic
}

# the launch and the top's cells on the earliest path to a pin
# The path is read from the report's text, because the path objects of some ends lose their arrivals after other
# queries in the same session.
proc path_to {pin} {
  regexp {^(u_partition\d)/} [get_full_name $pin] -> partition
  with_output_to_variable text {
    report_checks -path_delay min -through $pin -format full -fields {input_pin} -digits 3
  }
  set start ""
  set buffers 0
  set buffer_delay 0.0
  set classes {}
  foreach line [split $text \n] {
    if {![regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival name cell]} {
      continue
    }
    if {$start eq ""} {
      set start $name
      set launch $arrival
      continue
    }
    if {[string match $partition/* $name]} {
      break
    }
    if {[regexp {^u_partition\d/} $name]} {
      continue
    }
    set class [top_cell_class [file dirname $name]]
    if {[file tail $name] eq "Y" && $class ne "logic" && $class ne "port"} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $delay}]
      dict incr classes $class
    }
  }
  if {$start eq ""} {
    error "no hold path through [get_full_name $pin]"
  }
  list $start $launch $buffers $buffer_delay $classes
}

# every input of the partition but its clock, grouped by port name
set groups {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [string range [get_full_name $pin] [string length $partition/] end]
    regsub {\[\d+\]$} $port {} group
    if {$group eq "core_clk"} {
      continue
    }
    if {$group ni $groups} {
      lappend groups $group
    }
    lappend ports($partition,$group) $port
  }
}
if {![llength $groups]} {
  error "the partitions have no input pins"
}

# arrivals at every input pin of every instance
set rows {}
set pin_rows {}
set lines [list "earliest arrivals at the partition pins, corner $corner, mode $mode (written by scripts/partition_arrivals.tcl)" ""]
set here [list [pwd]/ ""]
lappend lines "top netlist          [string map $here $::env(FLAT_TOP_NETLIST)]"
lappend lines "partition netlist    [string map $here $::env(FLAT_PARTITION_NETLIST)]"
lappend lines "" "mean clock arrival at each instance's flops"
foreach partition $partitions {
  lassign [mean_clock_arrival_at $partition] mean($partition) flops
  lappend lines [format "  %-13s %8.2f ps over %d flops" $partition $mean($partition) $flops]
}
# A top with fewer arm buffers can lose any of those on a path, so each pin also gets its arrival without them.
lappend lines "" "earliest arrival after the instance's mean clock arrival, ps, and the top's path to it"
lappend lines [format "%-14s %-13s %8s %5s  %-18s %7s  %-30s %8s  %-18s  %s" group instance earliest pins \
  "earliest pin" launch buffers unbuffered "unbuffered pin" startpoint]
foreach group $groups {
  foreach partition $partitions {
    set earliest ""
    set unbuffered ""
    set count 0
    set constant 0
    if {![info exists ports($partition,$group)]} {
      error "$partition has no pin of $group"
    }
    foreach port $ports($partition,$group) {
      set loads [port_loads $partition $port]
      if {![llength $loads]} {
        error "$partition/$port drives no leaf cell"
      }
      foreach load $loads {
        set arrival [earliest_arrival $load]
        if {$arrival eq "" && [sta::pin_sim_logic_value $load] in {0 1}} {
          incr constant
          continue
        }
        if {$arrival eq ""} {
          error "no core_clk arrival at [get_full_name $load] behind $partition/$port"
        }
        incr count
        set path [path_to $load]
        set relative [expr {$arrival - $mean($partition)}]
        set without [expr {$relative - [lindex $path 3]}]
        lappend pin_rows [list $partition $port [format %.2f $relative] [format %.2f $without]]
        if {$earliest eq "" || $relative < $earliest} {
          set earliest $relative
          set earliest_port $port
          set earliest_path $path
        }
        if {$unbuffered eq "" || $without < $unbuffered} {
          set unbuffered $without
          set unbuffered_port $port
        }
      }
    }
    if {!$count} {
      lappend lines [format "%-14s %-13s %8s %5d  held constant in this mode" $group $partition - $constant]
      lappend rows [list $group $partition $corner $mode constant - - - - -]
      continue
    }
    lassign $earliest_path start launch buffers buffer_delay classes
    set launch_skew [expr {$launch - $mean($partition)}]
    lappend rows [list $group $partition $corner $mode [format %.2f $earliest] $earliest_port \
      [format %.2f $launch_skew] $buffers [format %.2f $buffer_delay] [format %.2f $unbuffered] $unbuffered_port $start]
    set buffer_text [format "%d, %.1f ps" $buffers $buffer_delay]
    if {[dict size $classes]} {
      append buffer_text " ([join [lmap {class number} $classes {string cat $number " " $class}] {, }])"
    }
    lappend lines [format "%-14s %-13s %8.2f %5d  %-18s %7.2f  %-30s %8.2f  %-18s  %s" $group $partition \
      $earliest $count $earliest_port $launch_skew $buffer_text $unbuffered $unbuffered_port $start]
  }
}
lappend lines "" "launch: the startpoint's clock arrival after the instance's mean, ps" \
  "buffers: the top's hold, setup repair and slew repair buffers on the path to the earliest pin, and their delay" \
  "unbuffered: the least arrival of any pin of the group with the delay of those buffers taken off its path"

set report [open $::env(ARRIVALS_REPORT).txt w]
puts $report [join $lines \n]
close $report
set table [open $::env(ARRIVALS_REPORT).tsv w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
set table [open $::env(ARRIVALS_REPORT).pins.tsv w]
foreach row $pin_rows {
  puts $table [join $row \t]
}
close $table
puts [join $lines \n]
