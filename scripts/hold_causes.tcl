set mode $::env(CAUSES_MODE)
set_thread_count $::env(CAUSES_THREADS)

# one corner alone, as sign-off times it
foreach library $::env(CAUSES_LIBS) {
  read_liberty $library
}
read_verilog $::env(CAUSES_NETLIST)
if {![link_design -no_black_boxes $::env(CAUSES_TOP)]} {
  error "$::env(CAUSES_NETLIST) does not link: a cell is in no library"
}
read_spef $::env(CAUSES_SPEF)

# constraints of the mode, with the port budgets of the built tree
set ::clock_tree_built 1
source constraints/$::env(CAUSES_TOP).$mode.sdc
set_propagated_clock [all_clocks]

# The setup session times the nets that setup repair buffered, each through its driver, to find where it sits.
if {$::env(CAUSES_CHECK) eq "setup"} {
  set rows {}
  set table [open $::env(CAUSES_GROUPS)]
  gets $table
  while {[gets $table line] >= 0} {
    set root [lindex [split $line \t] 0]
    set through [get_pins -quiet $root]
    if {$through eq ""} {
      set through [get_ports -quiet $root]
    }
    if {$through eq ""} {
      error "repaired net driver $root is not in the netlist"
    }
    set ends [find_timing_paths -path_delay max -through $through -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $ends]} {
      lappend rows [join [list $root - - - -] \t]
      continue
    }
    set path_end [lindex $ends 0]
    set points [get_property $path_end points]
    set launch [get_full_name [get_property [lindex $points [expr {[llength $points] > 1}]] pin]]
    lappend rows [join [list $root [format %.2f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] $launch \
      [get_full_name [get_property $path_end endpoint]]] \t]
  }
  close $table
  set report [open $::env(CAUSES_REPORT).new w]
  puts $report [join {root slack_ps start launch end} \t]
  puts $report [join $rows \n]
  close $report
  file rename -force $::env(CAUSES_REPORT).new $::env(CAUSES_REPORT)
  puts "[llength $rows] repaired nets timed in mode $mode"
  puts "worst setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
} else {
  # chains of this mode
  set chains {}
  set table [open $::env(CAUSES_CHAINS)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] head chain_mode class cells
    if {$chain_mode eq $mode} {
      lappend chains $head $cells
    }
  }
  close $table
  if {![llength $chains]} {
    error "no chain of mode $mode in $::env(CAUSES_CHAINS)"
  }

  # The delay that a chain adds is taken on the worst hold path through it, from its first cell's input to its last
  # cell's output, so the wire to its load stays in the slack without it.
  set rows {}
  set missing 0
  foreach {head cells} $chains {
    set pin [get_pins -quiet $head]
    if {$pin eq ""} {
      error "chain head $head is not in the netlist"
    }
    set members [dict create]
    foreach cell $cells {
      dict set members $cell 1
    }
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $ends]} {
      lappend rows [join [list $head $mode - 0 - -] \t]
      incr missing
      continue
    }
    set path_end [lindex $ends 0]
    set first ""
    set last ""
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $members $instance]} {
        if {$first eq ""} {
          set first [get_property $point arrival]
        }
        set last [get_property $point arrival]
      }
    }
    set added [expr {$first eq "" ? 0 : $last - $first}]
    lappend rows [join [list $head $mode [format %.2f [get_property $path_end slack]] [format %.2f $added] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
  }

  set report [open $::env(CAUSES_REPORT).new w]
  puts $report [join {head mode slack_ps added_ps start end} \t]
  puts $report [join $rows \n]
  close $report
  file rename -force $::env(CAUSES_REPORT).new $::env(CAUSES_REPORT)
  puts "[expr {[llength $chains] / 2}] chains timed in mode $mode, $missing without a constrained hold path"
  puts "worst hold slack [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
}
