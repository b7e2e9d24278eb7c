create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift: every register loads from its chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the 256x64 macro has a typical view only, so it takes a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
# timing views are written with port_drivers set to 0, because a driving cell would be counted into every arc of the view
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port takes a quarter of the shift period
set port_delay 2500
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_delay $inputs

# minimum input budgets in ps as in func, since the flat arrivals are the same in both modes
set input_min_delay {
    core_rst_n      19
    req_lane_mask    6
    req_bank        25
    req_row          9
    req_wdata        8
}
set inputs_by_minimum {}
foreach input $inputs {
    regsub {\[\d+\]$} [get_full_name $input] {} port
    set minimum [expr {[dict exists $input_min_delay $port] ? [dict get $input_min_delay $port] : 0}]
    dict lappend inputs_by_minimum $minimum $input
}
dict for {minimum ports} $inputs_by_minimum {
    set_input_delay {*}$outside -min $minimum $ports
}

set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
