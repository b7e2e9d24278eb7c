# timing view of the routed partition at the session's corner, and its abstract
# The SDC is read without its driving cells, which the timing model would otherwise count into every arc. Each
# corner has a session of its own, since with several corners loaded every view gets the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free, so that the view keeps its checks for the shift mode. The top holds it at 0 in the
# functional mode.
unset_case_analysis [get_ports scan_en]
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner [dict get {WC SS TC TT BC FF} $::env(CORNER)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
