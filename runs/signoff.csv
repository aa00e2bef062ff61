name,figure,value
cplt,bench_cycles,6044
cplt,bench_head_latency_cycles,7
cplt,bench_r64_beats_per_cycle,0.5
cplt,bench_rt2000_beats_per_round_trip,764.2
cplt,bench_tags,192
cplt,bench_throughput_pct,76.04
cplt,cell_area_um2,22225.8
cplt,core_area_um2,80621.6
cplt,die_area_um2,83103.7
cplt,excepted_endpoints,572
cplt,exceptions,33
cplt,hold_slack_ns,0.011498
cplt,max_delays_ns,15.8888
cplt,period_ns,0.8888
cplt,power_mw,74.7035
cplt,setup_slack_ns,0.063796
cplt,synth_cells,105317
cplt,throughput_scaled_pct,101.387
cplt,timed_endpoints,145745
cplt,wire_length_um,1.74829e+06
