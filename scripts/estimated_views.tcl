# a level's netlist and parasitics estimated from its global routes, to try the flat timing on before the top is
# routed
set_thread_count $::env(VIEWS_THREADS)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# taps and fillers have no timing view, so they stay out of the netlist as in the flow's final one
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
puts "left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $::env(VIEWS_PREFIX).v

estimate_parasitics -global_routing -spef_file $::env(VIEWS_PREFIX).spef
