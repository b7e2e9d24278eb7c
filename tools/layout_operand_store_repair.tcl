# hold repair mends only the ends that miss
# By default the repair also pads ends that meet hold narrowly, for the wires to come. At global route that took
# 3,833 buffers for 8 ends that missed by 5 ps at most, and the hold buffers rose to 10.6% of the top's cell area.
# The margin that HOLD_SLACK_MARGIN gives is kept in hand instead, and the routed database gets its own repair.
# Later stages drop the repair settings from their environment, so each falls back to the stock default.
proc ::repair_timing_helper {args} {
  set options {}
  foreach {variable option default} {SETUP_SLACK_MARGIN -setup_margin 0 HOLD_SLACK_MARGIN -hold_margin 3
                                     TNS_END_PERCENT -repair_tns 100} {
    lappend options $option [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  }
  log_cmd repair_timing {*}$options -hold_missed_only {*}$args -verbose
}
