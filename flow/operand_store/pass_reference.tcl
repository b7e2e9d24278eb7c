# pass-through inputs against each corner's own mean clock arrival
# Sign-off times one corner at a time and counts the port budgets from the register nearest that corner's mean
# arrival, where the SDC in the flow has one reference register for both corners. The first pass-through station has
# a window of a few tens of picoseconds between its setup at the slow corner and its hold at the fast one, so its
# inputs are moved by the gap between that register and each corner's mean, the maximum delay by the slow corner's
# and the minimum delay by the fast corner's, less a margin.
proc midway_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin] at the $scene corner"
  }
  expr {($early + $late) / 2}
}

set reference [lindex $core_outside [expr {[lsearch $core_outside -reference_pin] + 1}]]
set slow_gap [expr {[mean_clock_arrival core_clk slow] - [midway_arrival $reference slow]}]
set fast_gap [expr {[mean_clock_arrival core_clk fast] - [midway_arrival $reference fast]}]
set_input_delay {*}$core_outside -max [expr {$pass_input_delay + $slow_gap}] $pass_inputs
set_input_delay {*}$core_outside -min [expr {$fast_gap - $::env(PASS_HOLD_MARGIN)}] $pass_inputs
puts [format "pass-through inputs: each corner's mean %+.1f ps (slow) and %+.1f ps (fast) from [get_full_name \
  $reference], hold margin %s ps" $slow_gap $fast_gap $::env(PASS_HOLD_MARGIN)]
