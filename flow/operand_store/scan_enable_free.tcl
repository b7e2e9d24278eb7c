# The scan enable is left free while the flow repairs, so that its buffer tree is held to the slew limit and the
# shift paths get hold repair. Its case analysis in the SDC made both look constant. Sign-off times each mode with
# the enable held.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en constant, so no setup check ever starts at it. Freed here at the functional
# period, it met the partitions' 400 ps setup on their scan_en pins 110 ps late, and repair chained inverters for it.
set_false_path -setup -from [get_ports scan_en]
