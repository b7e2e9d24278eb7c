name,figure,value
bank_partition,bench_access_rate_pct,100
bank_partition,bench_cycles,3412
bank_partition,bench_read_latency_cycles,7
bank_partition,cell_area_um2,5681.72
bank_partition,core_area_um2,10858.7
bank_partition,die_area_um2,19731.8
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.004702
bank_partition,period_ns,1
bank_partition,power_mw,59.175
bank_partition,setup_slack_ns,0.031585
bank_partition,synth_cells,23086
bank_partition,timed_endpoints,36246
bank_partition,wire_length_um,373461
