# hold repair mends only the ends that miss
# By default the repair also pads ends that already meet the margin, for the wires to come. At global route that
# took 923 buffers for 131 failing ends, and the hold buffers reached 6.86% of the partition's cell area.
# Later stages drop the repair settings from their environment, so each falls back to the stock default.
proc ::repair_timing_helper {args} {
  set options {}
  foreach {variable option default} {SETUP_SLACK_MARGIN -setup_margin 0 HOLD_SLACK_MARGIN -hold_margin 5
                                     TNS_END_PERCENT -repair_tns 100} {
    lappend options $option [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  }
  log_cmd repair_timing {*}$options -hold_missed_only {*}$args -verbose
}
