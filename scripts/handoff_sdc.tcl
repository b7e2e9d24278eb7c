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
# added here. It also gives the pin form a reconvergence credit on the shared part of the two clock paths, which a
# number can't carry, so the numbers are never more optimistic than the source.
set written [open $::env(HANDOFF_WORK)/${level}_${mode}_$corner.written.sdc]
set lines [split [read $written] \n]
close $written

set header [list \
  "# $level, mode $mode, corner $corner: constraints of the final layout with the clock tree built" \
  "# Port delays count from the clock edge at the clock port, with this corner's insertion delay resolved." \
  "# Written by make handoff."]
set resolved {}
set references {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\](.*)$} $line -> \
      direction delay before pin after]} {
    set side [expr {[regexp {(^|\s)-max(\s|$)} "$before $after"] ? "max" : "min"}]
    set late [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$direction eq "input"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    set line [format "set_%s_delay %.4f %s%s" $direction $delay $before $after]
    dict set references $pin [list [get_property [get_pins $pin] arrival_min_rise] \
      [get_property [get_pins $pin] arrival_max_rise]]
  }
  lappend resolved $line
}

set output [open $::env(HANDOFF_OUT) w]
puts $output [join [concat $header $resolved] \n]
close $output

# reference pins and their clock arrivals, early and late, for the check
set record [open $::env(HANDOFF_SOURCE_FIGURES) a]
dict for {pin arrivals} $references {
  puts $record "reference $pin [join $arrivals { }]"
}
close $record
