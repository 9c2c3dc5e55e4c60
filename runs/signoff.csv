name,figure,value
bbe,bench_cycles_per_block,124
bbe,bench_latency_cycles,131
bbe,cell_area_um2,834250
bbe,core_area_um2,2.74072e+06
bbe,die_area_um2,2.82522e+06
bbe,excepted_endpoints,2622
bbe,exceptions,10
bbe,hold_slack_ns,-0.036125
bbe,max_delays_ns,7.407
bbe,period_ns,7.407
bbe,power_mw,67.6288
bbe,setup_slack_ns,-0.070619
bbe,synth_cells,22976
bbe,timed_endpoints,31103
bbe,wire_length_um,3.86845e+06
