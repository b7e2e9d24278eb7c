# worst and total slack of the design, and the worst slack through every signal port, setup and hold
# A clock port's slack is that of the clock paths through it, so it is kept apart from the budgets.
proc write_figures {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set output [open $file_name w]
  foreach check {setup hold} side {max min} {
    puts $output [format "%s %.4f %.4f %d" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
  }
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {[get_property $object direction] in {power ground}} {
      continue
    }
    set kind [expr {$port in $clock_ports ? "clock" : "port"}]
    puts $output "$kind $port [get_property $object slack_max] [get_property $object slack_min]"
  }
  close $output
}
