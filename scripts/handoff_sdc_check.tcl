set_thread_count $::env(HANDOFF_THREADS)
source [file join [file dirname [info script]] handoff_figures.tcl]

# the hand-off's own netlist, parasitics and constraints, and nothing of the project's
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_LEVEL)]} {
  error "the netlist does not link"
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

write_figures $::env(HANDOFF_FIGURES)
