name,figure,value
cplt,bench_cycles,6044
cplt,bench_head_latency_cycles,7
cplt,bench_r64_beats_per_cycle,0.5
cplt,bench_rt2000_beats_per_round_trip,764.2
cplt,bench_tags,192
cplt,bench_throughput_pct,76.04
cplt,cell_area_um2,22152.1
cplt,core_area_um2,80621.6
cplt,die_area_um2,83103.7
cplt,excepted_endpoints,580
cplt,exceptions,37
cplt,hold_slack_ns,0.011229
cplt,max_delays_ns,15.8888
cplt,period_ns,0.8888
cplt,power_mw,73.9503
cplt,setup_slack_ns,0.061389
cplt,synth_cells,106834
cplt,throughput_scaled_pct,101.387
cplt,timed_endpoints,145753
cplt,wire_length_um,1.74115e+06
