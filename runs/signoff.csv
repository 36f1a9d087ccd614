name,figure,value
burbot_dbf,bench_frame_pair_cycles,48.31
burbot_dbf,bench_lanes,4
burbot_dbf,bench_pair_cycles,48
burbot_dbf,bench_workload_end_ns,18581.1
burbot_dbf,bench_workload_start_ns,12429.4
burbot_dbf,cell_area_um2,24269.3
burbot_dbf,core_area_um2,70872.1
burbot_dbf,die_area_um2,72080
burbot_dbf,excepted_endpoints,8
burbot_dbf,exceptions,8
burbot_dbf,hold_slack_ns,0.005066
burbot_dbf,max_delays_ns,2.136
burbot_dbf,pair_cycles_at_16_lanes,12
burbot_dbf,period_ns,0.712
burbot_dbf,power_mw,130.915
burbot_dbf,setup_slack_ns,0.004162
burbot_dbf,synth_cells,105160
burbot_dbf,timed_endpoints,163210
burbot_dbf,wire_length_um,1.71452e+06
burbot_dbf_x16,bench_frame_pair_cycles,24.23
burbot_dbf_x16,bench_lanes,16
burbot_dbf_x16,bench_pair_cycles,24
burbot_dbf_x16,bench_workload_end_ns,9344.3
burbot_dbf_x16,bench_workload_start_ns,6268.4
burbot_dbf_x16,cell_area_um2,25052.9
burbot_dbf_x16,core_area_um2,80534.5
burbot_dbf_x16,die_area_um2,81812
burbot_dbf_x16,excepted_endpoints,8
burbot_dbf_x16,exceptions,8
burbot_dbf_x16,hold_slack_ns,0.001184
burbot_dbf_x16,max_delays_ns,2.136
burbot_dbf_x16,pair_cycles_at_16_lanes,24
burbot_dbf_x16,period_ns,0.712
burbot_dbf_x16,power_mw,213.87
burbot_dbf_x16,setup_slack_ns,-0.095673
burbot_dbf_x16,synth_cells,95984
burbot_dbf_x16,timed_endpoints,176712
burbot_dbf_x16,wire_length_um,2.18305e+06
dbf_hedge,cell_area_um2,4362.23
dbf_hedge,core_area_um2,6088.61
dbf_hedge,die_area_um2,6438.53
dbf_hedge,excepted_endpoints,0
dbf_hedge,exceptions,4
dbf_hedge,hold_slack_ns,0.003645
dbf_hedge,period_ns,0.712
dbf_hedge,power_mw,31.9074
dbf_hedge,setup_slack_ns,0.03001
dbf_hedge,synth_cells,32080
dbf_hedge,timed_endpoints,12046
dbf_hedge,wire_length_um,181866
dbf_vedge,cell_area_um2,4368.46
dbf_vedge,core_area_um2,6088.61
dbf_vedge,die_area_um2,6438.53
dbf_vedge,excepted_endpoints,0
dbf_vedge,exceptions,4
dbf_vedge,hold_slack_ns,0.003597
dbf_vedge,period_ns,0.712
dbf_vedge,power_mw,31.9882
dbf_vedge,setup_slack_ns,0.029782
dbf_vedge,synth_cells,31934
dbf_vedge,timed_endpoints,12046
dbf_vedge,wire_length_um,179531
