# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
source [file join [file dirname [info script]] scan_enable_free.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# queue full flop one tree level early
# The flop stands in the south-east corner beside req_stall, the far end of the tree from the clock pin, and its leaf
# came 27 ps after the registers' mean arrival, from which the port budgets count. On the net that feeds its leaf
# buffer it is clocked about one buffer earlier.
set block [ord::get_db_block]
set full [$block findInst [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {u_queue.full$*}] 0]]
set full_clock [$full findITerm CLK]
set full_leaf ""
foreach iterm [[$full_clock getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set full_leaf [$iterm getInst]
  }
}
if {$full_leaf eq "" || ![string match BUF* [[$full_leaf getMaster] getName]]} {
  error "the queue full flop's clock does not come from a tree buffer"
}
set upper_net [[$full_leaf findITerm A] getNet]
$full_clock disconnect
$full_clock connect $upper_net
puts "queue full flop clocked from [$upper_net getName], ahead of [$full_leaf getName]"
estimate_parasitics -placement

# scan chains by leaf
source [file join [file dirname [info script]] ../common/scan_restitch.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] ../common/spare_protect.tcl]

# setup and hold
source_env_var_if_exists HOLD_REPAIR_TCL
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 4_cts
