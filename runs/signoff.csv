name,figure,value
ruse_ish,bench_idle_burst_latency_cycles,9
ruse_ish,bench_latency_cycles,9
ruse_ish,bench_throughput_lag2_pct,100
ruse_ish,bench_throughput_pct,100
ruse_ish,bench_traffic_end_ns,10234.6
ruse_ish,bench_traffic_start_ns,6254.2
ruse_ish,cell_area_um2,9324.87
ruse_ish,core_area_um2,38466.2
ruse_ish,die_area_um2,40382.7
ruse_ish,excepted_endpoints,1352
ruse_ish,exceptions,18
ruse_ish,hold_slack_ns,0.004025
ruse_ish,max_delays_ns,13.136
ruse_ish,period_ns,0.943
ruse_ish,power_mw,83.5704
ruse_ish,setup_slack_ns,0.002121
ruse_ish,synth_cells,59322
ruse_ish,timed_endpoints,47396
ruse_ish,wire_length_um,639907
