create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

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

# request and response ports
set request_inputs [get_ports {req_valid req_write req_shared req_warp req_tag req_mask req_addr req_wdata}]
set_input_delay {*}$core_outside -max 450 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set response_outputs [get_ports {req_ready rsp_valid rsp_tag rsp_rdata}]
set_output_delay {*}$core_outside -max 500 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# pass-through bus
set pass_inputs [get_ports {pt_in_valid pt_in_tag pt_in_data}]
set pass_input_delay 550
set_input_delay {*}$core_outside -max $pass_input_delay $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
set pass_outputs [get_ports {pt_out_valid pt_out_tag pt_out_data}]
set_output_delay {*}$core_outside -max 400 $pass_outputs
set_output_delay {*}$core_outside -min 0 $pass_outputs

# control port
set control_inputs [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$cfg_outside -max 4000 $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs
set control_outputs [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$cfg_outside -max 4000 $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs

# scan ports, a quarter of their clock's period, rounded up
# chain 7 holds the cfg_clk registers
set cfg_scan_in [get_ports {scan_in[7]}]
set core_scan_inputs [concat [get_ports scan_en] [delete_from_list [get_ports {scan_in[*]}] $cfg_scan_in]]
set_input_delay {*}$core_outside -max 209 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$cfg_outside -max 2000 $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set cfg_scan_out [get_ports {scan_out[7]}]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $cfg_scan_out]
set_output_delay {*}$core_outside -max 209 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# resets and clock crossings
# the bound is one core_clk period, half of what a request level takes through its two synchronizer stages, so a
# field launched beside the level has settled before the other side reads it
set crossing_bound 833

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
