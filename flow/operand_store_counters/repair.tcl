# timing of the new cells
# Start cells keep their masters, so repair can only size the new cells and buffer nets. Setup is repaired with
# the margin of the routed database, and hold to the margin that release 1.0's routed repair used.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(TOP_FLOW_START)/scan_enable_free.tcl
set_propagated_clock [all_clocks]
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch true
    lappend held_cells $inst
  }
}

# new and changed nets lose their wires and are routed again
proc touched_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc reroute {} {
  set nets [touched_nets]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_counters.rpt
  return [dict size $nets]
}
puts "counters eco: [reroute] nets routed globally"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only the nets of new cells may be buffered. The start's other nets met hold on extracted wires, which the
# estimates here do not give.
set held_nets {}
set open_nets [touched_nets]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch true
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design -verbose
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
set rerouted [reroute]
puts "counters eco: $rerouted nets routed globally after repair"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# detailed route of the changed nets
foreach inst $held_cells {
  $inst setDoNotTouch false
}
foreach net $held_nets {
  $net setDoNotTouch false
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ECO figures
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* $name] || [string match FILL* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
puts "counters eco: cells added $added, resized $resized, moved $moved"
