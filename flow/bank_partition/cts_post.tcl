# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
source [file join [file dirname [info script]] scan_enable_free.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains by leaf
source [file join [file dirname [info script]] ../common/scan_restitch.tcl]
estimate_parasitics -placement

# setup and hold
source_env_var_if_exists HOLD_REPAIR_TCL
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 4_cts
