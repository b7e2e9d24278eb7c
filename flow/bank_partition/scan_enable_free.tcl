# The scan enable is left free while the flow repairs, so that its buffer tree is held to the slew limit and the
# shift paths get hold repair. Its case analysis in the SDC made both look constant. Sign-off times each mode with
# the enable held.
unset_case_analysis [get_ports scan_en]
