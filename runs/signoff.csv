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
lane,cell_area_um2,2112.88
lane,core_area_um2,3625.93
lane,die_area_um2,3901.49
lane,excepted_endpoints,104
lane,exceptions,6
lane,hold_slack_ns,0.013567
lane,multicycles,3
lane,period_ns,1
lane,power_mw,6.78058
lane,setup_slack_ns,0.094245
lane,synth_cells,11790
lane,timed_endpoints,7830
lane,wire_length_um,74914.8
lane_9gs,bench_adapt_mismatch_end_db,-51.4
lane_9gs,bench_adapt_mismatch_start_db,-31
lane_9gs,bench_busy_end_ns,25271.6
lane_9gs,bench_busy_start_ns,22607.6
lane_9gs,bench_latency_cycles,10
lane_9gs,bench_mute_end_ns,27962.2
lane_9gs,bench_mute_start_ns,25298.2
lane_9gs,bench_samples_per_cycle,8
lane_9gs,bench_workload_end_ns,27074.2
lane_9gs,bench_workload_start_ns,22607.6
lane_9gs,cell_area_um2,2144.83
lane_9gs,core_area_um2,3625.93
lane_9gs,die_area_um2,3901.49
lane_9gs,excepted_endpoints,104
lane_9gs,exceptions,6
lane_9gs,hold_slack_ns,0.012736
lane_9gs,multicycles,3
lane_9gs,period_ns,0.888
lane_9gs,power_mw,7.76372
lane_9gs,setup_slack_ns,0.064541
lane_9gs,synth_cells,11790
lane_9gs,timed_endpoints,7830
lane_9gs,wire_length_um,77078.8
timc,bench_adapt_mismatch_end_db,-51.3
timc,bench_adapt_mismatch_start_db,-31
timc,bench_busy_end_ns,25781
timc,bench_busy_start_ns,22781
timc,bench_latency_cycles,10
timc,bench_mute_end_ns,28811
timc,bench_mute_start_ns,25811
timc,bench_samples_per_cycle,8
timc,bench_workload_end_ns,27811
timc,bench_workload_start_ns,22781
timc,cell_area_um2,4830.92
timc,core_area_um2,48832.3
timc,die_area_um2,49858
timc,excepted_endpoints,1192
timc,exceptions,20
timc,hold_slack_ns,0.010245
timc,max_delays_ns,17
timc,multicycles,3
timc,period_ns,1
timc,power_mw,68.8646
timc,setup_slack_ns,0.054007
timc,synth_cells,22647
timc,timed_endpoints,21574
timc,wire_length_um,315561
timc_9gs,bench_adapt_mismatch_end_db,-51.4
timc_9gs,bench_adapt_mismatch_start_db,-31
timc_9gs,bench_busy_end_ns,25271.6
timc_9gs,bench_busy_start_ns,22607.6
timc_9gs,bench_latency_cycles,10
timc_9gs,bench_mute_end_ns,27962.2
timc_9gs,bench_mute_start_ns,25298.2
timc_9gs,bench_samples_per_cycle,8
timc_9gs,bench_workload_end_ns,27074.2
timc_9gs,bench_workload_start_ns,22607.6
timc_9gs,cell_area_um2,4924.38
timc_9gs,core_area_um2,48832.3
timc_9gs,die_area_um2,49858
timc_9gs,excepted_endpoints,1200
timc_9gs,exceptions,24
timc_9gs,hold_slack_ns,0.012039
timc_9gs,max_delays_ns,16.216
timc_9gs,multicycles,3
timc_9gs,period_ns,0.888
timc_9gs,power_mw,74.7936
timc_9gs,setup_slack_ns,0.051064
timc_9gs,synth_cells,22667
timc_9gs,timed_endpoints,21622
timc_9gs,wire_length_um,316753
timc_eco1,bench_adapt_mismatch_end_db,-51.3
timc_eco1,bench_adapt_mismatch_start_db,-31.1
timc_eco1,bench_busy_end_ns,25802
timc_eco1,bench_busy_start_ns,22802
timc_eco1,bench_latency_cycles,10
timc_eco1,bench_mute_end_ns,28832
timc_eco1,bench_mute_start_ns,25832
timc_eco1,bench_samples_per_cycle,8
timc_eco1,bench_workload_end_ns,27832
timc_eco1,bench_workload_start_ns,22802
timc_eco1,cell_area_um2,4841.3
timc_eco1,core_area_um2,48832.3
timc_eco1,die_area_um2,49858
timc_eco1,excepted_endpoints,1196
timc_eco1,exceptions,20
timc_eco1,hold_slack_ns,0.010186
timc_eco1,max_delays_ns,17
timc_eco1,multicycles,3
timc_eco1,period_ns,1
timc_eco1,power_mw,68.8786
timc_eco1,setup_slack_ns,0.054012
timc_eco1,synth_cells,22602
timc_eco1,timed_endpoints,21598
timc_eco1,wire_length_um,317787
