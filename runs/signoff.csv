name,figure,value
felis_ppe,bench_pred_latency_cycles,9
felis_ppe,bench_samples_per_cycle,1
felis_ppe,bench_trigger_latency_cycles,9
felis_ppe,bench_workload_end_ns,11721.7
felis_ppe,bench_workload_start_ns,9357.53
felis_ppe,cell_area_um2,6539.6
felis_ppe,core_area_um2,33929.3
felis_ppe,die_area_um2,35403.3
felis_ppe,excepted_endpoints,4172
felis_ppe,exceptions,6
felis_ppe,hold_slack_ns,0.008391
felis_ppe,max_delays_ns,0.909
felis_ppe,period_ns,0.909
felis_ppe,power_mw,57.6598
felis_ppe,setup_slack_ns,0.015092
felis_ppe,synth_cells,50685
felis_ppe,timed_endpoints,18585
felis_ppe,trigger_latency_spread_cycles,0
felis_ppe,wire_length_um,378514
felis_ppe_eco,bench_pred_latency_cycles,9
felis_ppe_eco,bench_samples_per_cycle,1
felis_ppe_eco,bench_trigger_latency_cycles,9
felis_ppe_eco,bench_workload_end_ns,11721.7
felis_ppe_eco,bench_workload_start_ns,9357.53
felis_ppe_eco,cell_area_um2,6673.65
felis_ppe_eco,core_area_um2,33929.3
felis_ppe_eco,die_area_um2,35403.3
felis_ppe_eco,excepted_endpoints,4172
felis_ppe_eco,exceptions,6
felis_ppe_eco,hold_slack_ns,0.004618
felis_ppe_eco,max_delays_ns,0.909
felis_ppe_eco,period_ns,0.909
felis_ppe_eco,power_mw,58.3275
felis_ppe_eco,setup_slack_ns,0.015245
felis_ppe_eco,synth_cells,50685
felis_ppe_eco,timed_endpoints,18585
felis_ppe_eco,trigger_latency_spread_cycles,0
felis_ppe_eco,wire_length_um,395433
