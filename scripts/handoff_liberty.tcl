set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# one corner's libraries only
# With several corners loaded, every view gets the slow corner's clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# functional constraints without port drivers
# set_driving_cell does nothing while the SDC is read, because the model would count the driver into every arc of
# the ports.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The scan enable is left free, so that the view keeps the checks of the shift mode as well.
unset_case_analysis [get_ports scan_en]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)
