name,figure,value
felis_ppe,bench_pred_latency_cycles,9
felis_ppe,bench_samples_per_cycle,1
felis_ppe,bench_trigger_latency_cycles,9
felis_ppe,bench_workload_end_ns,11721.7
felis_ppe,bench_workload_start_ns,9357.53
felis_ppe,cell_area_um2,6221.07
felis_ppe,core_area_um2,33929.3
felis_ppe,die_area_um2,35403.3
felis_ppe,excepted_endpoints,4172
felis_ppe,exceptions,6
felis_ppe,hold_slack_ns,0.009368
felis_ppe,max_delays_ns,0.909
felis_ppe,period_ns,0.909
felis_ppe,power_mw,56.9747
felis_ppe,setup_slack_ns,0.112604
felis_ppe,synth_cells,42156
felis_ppe,timed_endpoints,20045
felis_ppe,trigger_latency_spread_cycles,0
felis_ppe,wire_length_um,372376
felis_ppe_1g25,bench_pred_latency_cycles,9
felis_ppe_1g25,bench_samples_per_cycle,1
felis_ppe_1g25,bench_trigger_latency_cycles,9
felis_ppe_1g25,bench_workload_end_ns,11721.7
felis_ppe_1g25,bench_workload_start_ns,9357.53
felis_ppe_1g25,cell_area_um2,6221.07
felis_ppe_1g25,core_area_um2,33929.3
felis_ppe_1g25,die_area_um2,35403.3
felis_ppe_1g25,excepted_endpoints,4172
felis_ppe_1g25,exceptions,6
felis_ppe_1g25,hold_slack_ns,0.009368
felis_ppe_1g25,max_delays_ns,0.8
felis_ppe_1g25,period_ns,0.8
felis_ppe_1g25,power_mw,63.9991
felis_ppe_1g25,setup_slack_ns,0.003604
felis_ppe_1g25,synth_cells,42156
felis_ppe_1g25,timed_endpoints,20045
felis_ppe_1g25,trigger_latency_spread_cycles,0
felis_ppe_1g25,wire_length_um,372376
