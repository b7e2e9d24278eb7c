create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: every register loads from its chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the 64x28 macro has a typical view only, so it takes a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# every port takes a quarter of the shift period
set port_delay 2500

# control port and scan chain 7 on cfg_clk
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr cfg_wdata scan_in[7]}]
set_input_delay {*}$cfg_outside -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata scan_out[7]}]
set_output_delay {*}$cfg_outside -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# all other ports on core_clk
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $cfg_inputs [get_ports {core_rst_n cfg_rst_n}]]]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [delete_from_list [all_outputs] $cfg_outputs]
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# resets and clock crossings
# the bound is one period of the shift clocks. With scan_en held every register of a crossing loads from its chain,
# so the crossing paths left end at ports (req_ready through the descriptor write decode), whose budget takes a
# quarter of the period. The functional mode's bound of one core period left them 1.8 ns short of that budget.
set crossing_bound 10000

# both resets are asynchronous at the ports and go only into their synchronizers, so they get a bound instead of a
# budget. The input delay of 0 only lets the timer start their paths.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# request level, address and write data of the control handshake, and the cfg reset, into the core domain
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# acknowledge level, read data register and the core reset into the cfg domain
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
