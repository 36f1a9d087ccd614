name,figure,value
burbot_dbf,bench_frame_pair_cycles,49.55
burbot_dbf,bench_lanes,4
burbot_dbf,bench_pair_cycles,48
burbot_dbf,bench_workload_end_ns,18845.9
burbot_dbf,bench_workload_start_ns,12694.2
burbot_dbf,cell_area_um2,22826.8
burbot_dbf,core_area_um2,70872.1
burbot_dbf,die_area_um2,72080
burbot_dbf,excepted_endpoints,8
burbot_dbf,exceptions,8
burbot_dbf,hold_slack_ns,0.005724
burbot_dbf,max_delays_ns,2.136
burbot_dbf,pair_cycles_at_16_lanes,12
burbot_dbf,period_ns,0.712
burbot_dbf,power_mw,122.252
burbot_dbf,setup_slack_ns,0.013884
burbot_dbf,synth_cells,96912
burbot_dbf,timed_endpoints,163180
burbot_dbf,wire_length_um,1.41706e+06
