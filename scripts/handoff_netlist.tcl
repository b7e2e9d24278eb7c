set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)

# Taps, fillers and decaps have no timing view, so they stay out as in the flow's final netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_NETLIST)

# The abstract blocks every layer that the layout uses over the whole outline, and keeps the supply pins.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
