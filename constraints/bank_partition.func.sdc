create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode: the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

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

# port budgets in ps: an input arrives so long after the clock edge, an output must leave so long before the next one
# The request comes from the dispatch register at the west end of the spine and crosses the arm. req_valid comes a
# little earlier for the queue's clock gates, and the write data later, since it only enters registers. The
# synchronized reset and rsp_pop come earlier. req_stall leaves first, because the stall OR at the centre also
# drives req_ready, which must leave the west edge 500 ps before the next edge. rsp_valid goes to the merge AND at
# the centre and comes back as rsp_pop in the same cycle. The read data still has to cross the spine to the
# response register. scan_out leaves early, so that the top has the rest of the chain's last link to its port.
set input_delay {
    core_rst_n      420
    req_valid       480
    req_write       520
    req_lane_mask   520
    req_bank        520
    req_row         520
    req_wdata       580
    rsp_pop         450
    scan_in         209
    scan_en         209
}
set output_delay {
    req_stall       700
    rsp_valid       633
    rsp_rdata       533
    scan_out        558
}

# minimum input budgets in ps, from the earliest flat arrivals at the pins (see the plan, partition port budgets)
# The other inputs keep 0, because the partition pads none of them at 0 and a budget would only bind the top.
set input_min_delay {
    core_rst_n      19
    req_lane_mask    6
    req_bank        25
    req_row          9
    req_wdata        8
}

# inputs
dict for {port delay} $input_delay {
    set minimum [expr {[dict exists $input_min_delay $port] ? [dict get $input_min_delay $port] : 0}]
    set_input_delay {*}$outside -max $delay [get_ports $port]
    set_input_delay {*}$outside -min $minimum [get_ports $port]
}

# outputs
dict for {port delay} $output_delay {
    set_output_delay {*}$outside -max $delay [get_ports $port]
    set_output_delay {*}$outside -min 0 [get_ports $port]
}
