set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# early and late arrival of a rising clock edge at a sink, in ps
proc sink_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# sinks by group
# Clock gates are no sinks, so only edge-triggered registers and the SRAMs' clock pins count.
set groups [dict create]
set unclocked {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
  regexp {^(u_partition\d)/} [get_full_name $cell] -> partition
  dict lappend groups "$partition bank SRAMs" [get_pins [get_full_name $cell]/clk]
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x28" *] {
  dict lappend groups "descriptor SRAMs" [get_pins [get_full_name $cell]/clk]
}
set spare_flops {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  # Spare flops see no edge behind their gates, whose enables are tied low. The gates load the tree like any other.
  if {[regexp {^(u_partition\d/)?spare_c\d+_flop\d/CLK$} $name]} {
    lappend spare_flops $pin
    continue
  }
  if {[regexp {^(u_partition\d)/} $name -> partition]} {
    dict lappend groups "$partition flops" $pin
  } elseif {[string match u_pass_through* $name]} {
    dict lappend groups "stations" $pin
  } else {
    dict lappend groups "top flops" $pin
  }
}
set cfg_sinks [all_registers -rise_clock cfg_clk -edge_triggered -clock_pins]

set order {}
foreach partition $partitions {
  lappend order "$partition flops" "$partition bank SRAMs"
}
lappend order "descriptor SRAMs" "top flops" "stations"

# Arrival is the mean of early and late, which takes the derates out of the skew. Insertion is judged on the latest
# late arrival, derates in.
proc group_line {name pins clock} {
  upvar unclocked unclocked
  set arrivals {}
  set lates {}
  foreach pin $pins {
    set window [sink_arrival $pin $clock]
    if {$window eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lassign $window early late
    lappend arrivals [expr {($early + $late) / 2}]
    lappend lates $late
  }
  if {![llength $arrivals]} {
    return [list [format "%-24s %6d   no clock arrival" $name [llength $pins]] {} {}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set line [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $name [llength $arrivals] $low $mean $high \
    [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
  list $line $arrivals $lates
}

# netlists as the project names them, relative to the folder the report is made in
proc project_path {path} {
  foreach root [list [pwd] [expr {[info exists ::env(PWD)] ? $::env(PWD) : [pwd]}]] {
    if {[string first "$root/" $path] == 0} {
      return [string range $path [string length "$root/"] end]
    }
  }
  return $path
}

set heading [format "%-24s %6s %8s %8s %8s %8s %9s" group sinks min mean max spread "late max"]
set lines [list "clock report, corner $corner, flat (written by scripts/clock_report.tcl)" \
  "netlists [project_path $::env(FLAT_TOP_NETLIST)] and [project_path $::env(FLAT_PARTITION_NETLIST)]" "" \
  "core_clk arrival at each sink from the core_clk pin, ps" $heading]
set core_arrivals {}
set core_lates {}
set failures {}
set flat_registers {}
set top_registers {}
foreach name $order {
  if {![dict exists $groups $name]} {
    lappend lines [format "%-24s %6d" $name 0]
    lappend failures "no sinks in $name"
    continue
  }
  lassign [group_line $name [dict get $groups $name] core_clk] line arrivals lates
  lappend lines $line
  lappend core_arrivals {*}$arrivals
  lappend core_lates {*}$lates
  if {![string match *SRAMs $name]} {
    lappend flat_registers {*}$arrivals
  }
  if {$name in {"top flops" "stations"}} {
    lappend top_registers {*}$arrivals
  }
}
lappend lines [format "%-24s %6d %8.1f %8s %8.1f %8.1f %9.1f" "all core_clk sinks" [llength $core_arrivals] \
  [tcl::mathfunc::min {*}$core_arrivals] "" [tcl::mathfunc::max {*}$core_arrivals] \
  [expr {[tcl::mathfunc::max {*}$core_arrivals] - [tcl::mathfunc::min {*}$core_arrivals]}] \
  [tcl::mathfunc::max {*}$core_lates]] ""

lappend lines "cfg_clk arrival, ps (informative)" $heading
lassign [group_line "cfg_clk sinks" $cfg_sinks cfg_clk] line cfg_arrivals
lappend lines $line ""

# the top's clock at each partition's pin, where the partition's own tree starts
lappend lines "core_clk arrival at each partition's clock pin, ps" \
  [format "%-24s %8s %8s %8s" partition early late mean]
foreach partition $partitions {
  set window [sink_arrival [get_pins $partition/core_clk] core_clk]
  if {$window eq ""} {
    lappend failures "no clock arrival at $partition/core_clk"
    continue
  }
  lassign $window early late
  lappend lines [format "%-24s %8.1f %8.1f %8.1f" $partition $early $late [expr {($early + $late) / 2}]]
}
lappend lines ""

# The port budgets count from the mean of every register flat, the top's own timing from its flops alone.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
lappend lines [format "mean core_clk arrival at the flops: %.1f ps flat, %.1f ps at the top flops alone" \
  [mean $flat_registers] [mean $top_registers]] ""

set spare_gates [get_pins -quiet -hierarchical spare_c*_gate/CLK]
set spare_arrivals {}
foreach pin $spare_gates {
  set arrival [sink_arrival $pin core_clk]
  if {$arrival ne ""} {
    lappend spare_arrivals [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
  }
}
lappend lines "spare clock gates on the tree: [llength $spare_gates], [llength $spare_arrivals] with an arrival\
  (mean [expr {[llength $spare_arrivals] ? [format %.1f [mean $spare_arrivals]] : "-"}] ps); spare flops behind\
  them, closed, left out of insertion and skew: [llength $spare_flops]" ""
if {[llength $spare_gates] != [llength $spare_arrivals]} {
  lappend failures "[expr {[llength $spare_gates] - [llength $spare_arrivals]}] spare gates without a clock arrival"
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks without a clock arrival"
  lappend lines "sinks without a clock arrival: [llength $unclocked], first [lindex $unclocked 0]"
}
set insertion [expr {[llength $core_lates] ? [tcl::mathfunc::max {*}$core_lates] : 0}]
set skew [expr {[llength $core_arrivals] ?
  [tcl::mathfunc::max {*}$core_arrivals] - [tcl::mathfunc::min {*}$core_arrivals] : 0}]
set cfg_skew [expr {[llength $cfg_arrivals] ?
  [tcl::mathfunc::max {*}$cfg_arrivals] - [tcl::mathfunc::min {*}$cfg_arrivals] : 0}]
lappend lines [format "core_clk insertion %.1f ps (limit %s), skew %.1f ps (limit %s); cfg_clk skew %.1f ps" \
  $insertion $insertion_limit $skew $skew_limit $cfg_skew]
if {$insertion > $insertion_limit} {
  lappend failures "insertion over the limit"
}
if {$skew > $skew_limit} {
  lappend failures "skew over the limit"
}
set verdict [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "pass"}]
lappend lines "result: $verdict"

set report [open $::env(CLOCK_REPORT).txt w]
puts $report [join $lines \n]
close $report
set summary [open $::env(CLOCK_REPORT).row w]
puts $summary [format "%s %.1f %.1f %.1f %s" $corner $insertion $skew $cfg_skew \
  [expr {[llength $failures] ? "FAIL" : "pass"}]]
close $summary
puts [join $lines \n]

if {[llength $failures]} {
  error "clock report at $corner: $verdict"
}
