# hold and setup repair on the routed database
# Global route repairs only the ends that miss, so many ends reach routing just at the margin, and the routed wires
# take some of them under it (-0.8 ps at FF in the final report without this repair). New cells are placed among
# locked ones, and only the nets whose pins they change are routed again.
set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}

# port budgets follow the routed tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
source [file join [file dirname [info script]] scan_enable_free.tcl]
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# cells before the repair, and those that may not move
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
source_env_var_if_exists HOLD_REPAIR_TCL
repair_timing_helper
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routed database repair: [llength [dict keys $touched]] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
