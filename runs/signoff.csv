name,figure,value
bank_partition,bench_access_rate_pct,100
bank_partition,bench_cycles,3788
bank_partition,bench_read_latency_cycles,7
bank_partition,cell_area_um2,5595.91
bank_partition,core_area_um2,10858.7
bank_partition,die_area_um2,19731.8
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.005392
bank_partition,period_ns,0.833
bank_partition,power_mw,45.7675
bank_partition,setup_slack_ns,0.02122
bank_partition,synth_cells,22528
bank_partition,timed_endpoints,36262
bank_partition,wire_length_um,382919
operand_store,bench_access_rate_pct,100
operand_store,bench_cycles,3788
operand_store,bench_read_latency_cycles,7
operand_store,cell_area_um2,4520.75
operand_store,core_area_um2,116491
operand_store,die_area_um2,117983
operand_store,excepted_endpoints,1584
operand_store,exceptions,14
operand_store,hold_slack_ns,0.005812
operand_store,max_delays_ns,10.833
operand_store,period_ns,0.833
operand_store,power_mw,218.297
operand_store,setup_slack_ns,0.002409
operand_store,synth_cells,14908
operand_store,timed_endpoints,36210
operand_store,wire_length_um,1.30609e+06
operand_store_counters,bench_access_rate_pct,100
operand_store_counters,bench_cycles,3588
operand_store_counters,bench_read_latency_cycles,7
operand_store_counters,cell_area_um2,4125.25
operand_store_counters,core_area_um2,116491
operand_store_counters,die_area_um2,117983
operand_store_counters,excepted_endpoints,1584
operand_store_counters,exceptions,14
operand_store_counters,hold_slack_ns,0.004925
operand_store_counters,max_delays_ns,11
operand_store_counters,period_ns,1
operand_store_counters,power_mw,265.147
operand_store_counters,setup_slack_ns,0.060617
operand_store_counters,synth_cells,14541
operand_store_counters,timed_endpoints,36154
operand_store_counters,wire_length_um,1.30663e+06
