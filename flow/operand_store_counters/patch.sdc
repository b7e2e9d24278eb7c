# the ECO's new logic alone, before it is joined to the layout
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name field_clk -period 8000 [get_ports field_clk]
set_clock_groups -asynchronous -group core_clk -group field_clk

# The old read value and req_ready come late from release 1.0's logic. The read value is taken by the read data
# register and the events by the first stage.
set_input_delay -clock core_clk 300 [get_ports {read_value_old* req_ready req_valid}]
set_input_delay -clock core_clk 100 [get_ports {core_reset_n_n cfg_reset_n_in_core_n xreq_seen_n xack_n}]
set_input_delay -clock core_clk 100 [get_ports {field_write_n field_address_n* field_wdata_n*}]
set_input_delay -clock field_clk 100 [get_ports cfg_wdata_upper*]
set_output_delay -clock core_clk 0 [get_ports read_value*]
