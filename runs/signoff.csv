name,figure,value
bbe,bench_cycles_per_block,124
bbe,bench_latency_cycles,131
bbe,cell_area_um2,893550
bbe,core_area_um2,2.74072e+06
bbe,die_area_um2,2.82522e+06
bbe,excepted_endpoints,2618
bbe,exceptions,10
bbe,hold_slack_ns,0.080046
bbe,max_delays_ns,7.407
bbe,period_ns,7.407
bbe,power_mw,69.3952
bbe,setup_slack_ns,0.140937
bbe,synth_cells,22505
bbe,timed_endpoints,31193
bbe,wire_length_um,3.76106e+06
bbe_eco_a,bench_cycles_per_block,124
bbe_eco_a,bench_latency_cycles,131
bbe_eco_a,cell_area_um2,893550
bbe_eco_a,core_area_um2,2.74072e+06
bbe_eco_a,die_area_um2,2.82522e+06
bbe_eco_a,eco_cells,25
bbe_eco_a,excepted_endpoints,2618
bbe_eco_a,exceptions,10
bbe_eco_a,hold_slack_ns,0.080041
bbe_eco_a,max_delays_ns,7.407
bbe_eco_a,period_ns,7.407
bbe_eco_a,power_mw,69.3888
bbe_eco_a,setup_slack_ns,0.141012
bbe_eco_a,synth_cells,21874
bbe_eco_a,timed_endpoints,31193
bbe_eco_a,wire_length_um,3.76624e+06
bbe_eco_b,bench_cycles_per_block,124
bbe_eco_b,bench_early_exit_cycles_per_block,117.3
bbe_eco_b,bench_early_exit_latency_cycles,137
bbe_eco_b,bench_early_exit_mean_latency_cycles,98
bbe_eco_b,bench_latency_cycles,131
bbe_eco_b,bench_mean_latency_cycles,130.9
bbe_eco_b,cell_area_um2,895686
bbe_eco_b,core_area_um2,2.74072e+06
bbe_eco_b,die_area_um2,2.82522e+06
bbe_eco_b,eco_cells,196
bbe_eco_b,excepted_endpoints,2646
bbe_eco_b,exceptions,10
bbe_eco_b,hold_slack_ns,0.080135
bbe_eco_b,max_delays_ns,7.407
bbe_eco_b,period_ns,7.407
bbe_eco_b,power_mw,69.4192
bbe_eco_b,setup_slack_ns,0.131021
bbe_eco_b,synth_cells,22655
bbe_eco_b,timed_endpoints,31243
bbe_eco_b,wire_length_um,3.79519e+06
