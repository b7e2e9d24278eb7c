# hold and setup repair on the routed database
# Hold at the fast corner fell by up to 14 ps from global route to extraction. New cells are placed among locked
# ones, and only the nets whose pins they change are routed again.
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
source $::env(TOP_SDC)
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

# ports that lost their buffer
# Setup repair may drive a critical load straight from an input port and take the port's buffer away, as it did
# for pt_in_valid and a pass-through clock gate. Every port must meet a buffer first, so such loads, and the loads
# of an output driven by logic, get a port buffer again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set logic_driver 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB\d|INV)} [$master getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set logic_driver 1
    } else {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $loads]} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $loads -buffer_name port_buffer \
      -net_name port_buffer
  } elseif {[$bterm getIoType] eq "OUTPUT" && $logic_driver} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] -buffer_name port_buffer \
      -net_name port_buffer
  } else {
    continue
  }
  puts "port buffer restored at [$bterm getName]"
  incr port_buffers
}
puts "routed database repair: $port_buffers port buffers restored"

global_route -start_incremental
# Sign-off takes each corner's own mean clock arrival for the port budgets, where the flow has one reference pin
# for both corners. That put one control input 0.2 ps short of hold at sign-off where the flow saw +3.1 ps, so
# the routed database is repaired to a wider margin.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
source_env_var_if_exists HOLD_REPAIR_TCL

source [file join [file dirname [info script]] pass_reference.tcl]
repair_timing_helper
set_input_delay {*}$core_outside -max $pass_input_delay $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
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
