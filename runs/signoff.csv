name,figure,value
lane,bench_adapt_mismatch_end_db,-51.3
lane,bench_adapt_mismatch_start_db,-31
lane,bench_busy_end_ns,25781
lane,bench_busy_start_ns,22781
lane,bench_latency_cycles,10
lane,bench_mute_end_ns,28811
lane,bench_mute_start_ns,25811
lane,bench_samples_per_cycle,8
lane,bench_workload_end_ns,27811
lane,bench_workload_start_ns,22781
lane,cell_area_um2,2151.76
lane,core_area_um2,3625.93
lane,die_area_um2,3901.49
lane,excepted_endpoints,104
lane,exceptions,6
lane,hold_slack_ns,0.012462
lane,multicycles,3
lane,period_ns,1
lane,power_mw,1.33362
lane,setup_slack_ns,0.021759
lane,synth_cells,11790
lane,timed_endpoints,7830
lane,wire_length_um,73302.2
