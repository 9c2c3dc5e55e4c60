name,figure,value
bbe,bench_cycles_per_block,124
bbe,bench_latency_cycles,131
bbe,cell_area_um2,874078
bbe,core_area_um2,2.74072e+06
bbe,die_area_um2,2.82522e+06
bbe,excepted_endpoints,2618
bbe,exceptions,10
bbe,hold_slack_ns,0.021514
bbe,max_delays_ns,7.407
bbe,period_ns,7.407
bbe,power_mw,68.1048
bbe,setup_slack_ns,0.156375
bbe,synth_cells,22505
bbe,timed_endpoints,31101
bbe,wire_length_um,3.75352e+06
bbe_eco_a,bench_cycles_per_block,124
bbe_eco_a,bench_latency_cycles,131
bbe_eco_a,cell_area_um2,872113
bbe_eco_a,core_area_um2,2.74072e+06
bbe_eco_a,die_area_um2,2.82522e+06
bbe_eco_a,eco_cells,64
bbe_eco_a,excepted_endpoints,2618
bbe_eco_a,exceptions,10
bbe_eco_a,hold_slack_ns,0.021531
bbe_eco_a,max_delays_ns,7.407
bbe_eco_a,period_ns,7.407
bbe_eco_a,power_mw,68.083
bbe_eco_a,setup_slack_ns,0.149258
bbe_eco_a,synth_cells,21874
bbe_eco_a,timed_endpoints,31101
bbe_eco_a,wire_length_um,3.74886e+06
bbe_eco_b,bench_cycles_per_block,124
bbe_eco_b,bench_early_exit_cycles_per_block,117.3
bbe_eco_b,bench_early_exit_latency_cycles,137
bbe_eco_b,bench_early_exit_mean_latency_cycles,98
bbe_eco_b,bench_latency_cycles,131
bbe_eco_b,bench_mean_latency_cycles,130.9
bbe_eco_b,cell_area_um2,876934
bbe_eco_b,core_area_um2,2.74072e+06
bbe_eco_b,die_area_um2,2.82522e+06
bbe_eco_b,eco_cells,239
bbe_eco_b,excepted_endpoints,2642
bbe_eco_b,exceptions,10
bbe_eco_b,hold_slack_ns,0.021691
bbe_eco_b,max_delays_ns,7.407
bbe_eco_b,period_ns,7.407
bbe_eco_b,power_mw,68.1397
bbe_eco_b,setup_slack_ns,0.224571
bbe_eco_b,synth_cells,22659
bbe_eco_b,timed_endpoints,31137
bbe_eco_b,wire_length_um,3.79938e+06
