set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
source [file join [file dirname [info script]] handoff_figures.tcl]

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the mode's constraints after the tree
# The SPEF is read again, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
source constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_figures $::env(HANDOFF_SOURCE_FIGURES)
write_sdc -digits 4 $::env(HANDOFF_WORK)/${level}_${mode}_$corner.written.sdc

# port budgets
# A budget counted from a register's clock pin becomes a number from the clock edge at the port. The timer takes
# the pin's late arrival for a late input and an early output, and its early arrival otherwise, so the same is
# added here.
set written [open $::env(HANDOFF_WORK)/${level}_${mode}_$corner.written.sdc]
set lines [split [read $written] \n]
close $written

# The pin form also earns each port path a reconvergence credit on the clock path that the port's register shares
# with the reference register, which a number from the clock port can't earn, so each port's number carries a
# credit. Where the port's paths earn different credits, it takes the one that keeps the port's worst slack, which
# is at least its worst path's. A path of that port with a smaller credit then gains up to the difference, which
# is recorded. Bounded crossings ignore clock latency and are left out.
# arguments: port, input or output, max or min
proc port_credit {port direction side} {
  set worst {}
  set uncredited {}
  set least {}
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  foreach end $ends {
    if {[$end is_path_delay]} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    set uncredited [expr {$uncredited eq "" ? $slack - $credit : min($uncredited, $slack - $credit)}]
    set least [expr {$least eq "" ? $credit : min($least, $credit)}]
  }
  if {$worst eq ""} {
    return {0.0 0.0}
  }
  set credit [expr {$worst - $uncredited}]
  return [list [expr {$side eq "max" ? $credit : -$credit}] [expr {$credit - $least}]]
}

set header [list \
  "# $level, mode $mode, corner $corner: constraints of the final layout with the clock tree built" \
  "# Port delays count from the clock edge at the clock port, with this corner's insertion delay and each port's" \
  "# reconvergence credit resolved." \
  "# Written by make handoff."]
set resolved {}
set references {}
set credits {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\](.*)$} $line -> \
      direction delay before pin after]} {
    if {![regexp {^ \[get_ports \{([^ ]+)\}\]$} $after -> port]} {
      error "a port delay names other than one port: $line"
    }
    set side [expr {[regexp {(^|\s)-max(\s|$)} "$before $after"] ? "max" : "min"}]
    set late [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    lassign [port_credit $port $direction $side] credit gain
    if {$direction eq "input"} {
      set delay [expr {$delay + $arrival - $credit}]
    } else {
      set delay [expr {$delay - $arrival - $credit}]
    }
    set line [format "set_%s_delay %.4f %s%s" $direction $delay $before $after]
    dict set references $pin [list [get_property [get_pins $pin] arrival_min_rise] \
      [get_property [get_pins $pin] arrival_max_rise]]
    lappend credits [format "%s %s %.4f %.4f" $port $side $credit $gain]
  }
  lappend resolved $line
}

set output [open $::env(HANDOFF_OUT) w]
puts $output [join [concat $header $resolved] \n]
close $output

# reference pins and their clock arrivals, early and late, and each port's credit and the most that another of its
# paths gains, for the check
set record [open $::env(HANDOFF_SOURCE_FIGURES) a]
dict for {pin arrivals} $references {
  puts $record "reference $pin [join $arrivals { }]"
}
foreach entry $credits {
  puts $record "credit $entry"
}
close $record
