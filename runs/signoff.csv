name,figure,value
bbe,bench_cycles_per_block,124
bbe,bench_latency_cycles,131
bbe,cell_area_um2,881889
bbe,core_area_um2,2.74072e+06
bbe,die_area_um2,2.82522e+06
bbe,excepted_endpoints,2624
bbe,exceptions,10
bbe,hold_slack_ns,0.011575
bbe,max_delays_ns,7.407
bbe,period_ns,7.407
bbe,power_mw,69.6679
bbe,setup_slack_ns,0.059367
bbe,synth_cells,22626
bbe,timed_endpoints,31218
bbe,wire_length_um,3.77193e+06
bbe_eco_a,bench_cycles_per_block,124
bbe_eco_a,bench_latency_cycles,131
bbe_eco_a,cell_area_um2,881889
bbe_eco_a,core_area_um2,2.74072e+06
bbe_eco_a,die_area_um2,2.82522e+06
bbe_eco_a,eco_cells,24
bbe_eco_a,excepted_endpoints,2624
bbe_eco_a,exceptions,10
bbe_eco_a,hold_slack_ns,0.011764
bbe_eco_a,max_delays_ns,7.407
bbe_eco_a,period_ns,7.407
bbe_eco_a,power_mw,69.6574
bbe_eco_a,setup_slack_ns,0.059377
bbe_eco_a,synth_cells,22007
bbe_eco_a,timed_endpoints,31218
bbe_eco_a,wire_length_um,3.77633e+06
bbe_eco_b,bench_cycles_per_block,124
bbe_eco_b,bench_early_exit_cycles_per_block,117.3
bbe_eco_b,bench_early_exit_latency_cycles,137
bbe_eco_b,bench_early_exit_mean_latency_cycles,98
bbe_eco_b,bench_latency_cycles,131
bbe_eco_b,bench_mean_latency_cycles,130.9
bbe_eco_b,cell_area_um2,885398
bbe_eco_b,core_area_um2,2.74072e+06
bbe_eco_b,die_area_um2,2.82522e+06
bbe_eco_b,eco_cells,335
bbe_eco_b,excepted_endpoints,2654
bbe_eco_b,exceptions,10
bbe_eco_b,hold_slack_ns,0.011803
bbe_eco_b,max_delays_ns,7.407
bbe_eco_b,period_ns,7.407
bbe_eco_b,power_mw,69.7018
bbe_eco_b,setup_slack_ns,0.060004
bbe_eco_b,synth_cells,22761
bbe_eco_b,timed_endpoints,31276
bbe_eco_b,wire_length_um,3.82683e+06
