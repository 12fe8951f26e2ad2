name,figure,value
vologda_cfo,bench_latency_max_cycles,390
vologda_cfo,bench_latency_spread_cycles,0
vologda_cfo,bench_samples_per_cycle,16
vologda_cfo,cell_area_um2,9589.09
vologda_cfo,core_area_um2,22873.1
vologda_cfo,die_area_um2,24273.3
vologda_cfo,excepted_endpoints,796
vologda_cfo,exceptions,23
vologda_cfo,hold_slack_ns,0.003757
vologda_cfo,max_delays_ns,10.8
vologda_cfo,period_ns,0.8
vologda_cfo,power_mw,52.3046
vologda_cfo,setup_slack_ns,0.038528
vologda_cfo,synth_cells,57492
vologda_cfo,timed_endpoints,70862
vologda_cfo,wire_length_um,332799
vologda_cfo-eco,bench_latency_max_cycles,390
vologda_cfo-eco,bench_latency_spread_cycles,0
vologda_cfo-eco,bench_samples_per_cycle,16
vologda_cfo-eco,cell_area_um2,9689.78
vologda_cfo-eco,core_area_um2,22873.1
vologda_cfo-eco,die_area_um2,24273.3
vologda_cfo-eco,excepted_endpoints,812
vologda_cfo-eco,exceptions,23
vologda_cfo-eco,hold_slack_ns,0.00271
vologda_cfo-eco,max_delays_ns,10.8
vologda_cfo-eco,period_ns,0.8
vologda_cfo-eco,power_mw,52.4583
vologda_cfo-eco,setup_slack_ns,0.035724
vologda_cfo-eco,synth_cells,58117
vologda_cfo-eco,timed_endpoints,71510
vologda_cfo-eco,wire_length_um,343474
vologda_cfo_1g4,bench_latency_max_cycles,390
vologda_cfo_1g4,bench_latency_spread_cycles,0
vologda_cfo_1g4,bench_samples_per_cycle,16
vologda_cfo_1g4,cell_area_um2,10168.6
vologda_cfo_1g4,core_area_um2,22873.1
vologda_cfo_1g4,die_area_um2,24273.3
vologda_cfo_1g4,excepted_endpoints,812
vologda_cfo_1g4,exceptions,23
vologda_cfo_1g4,hold_slack_ns,0.00948
vologda_cfo_1g4,max_delays_ns,10.714
vologda_cfo_1g4,period_ns,0.714
vologda_cfo_1g4,power_mw,58.898
vologda_cfo_1g4,setup_slack_ns,0.012397
vologda_cfo_1g4,synth_cells,61275
vologda_cfo_1g4,timed_endpoints,71576
vologda_cfo_1g4,wire_length_um,344338
vologda_cfo_1g4-meco,bench_latency_max_cycles,390
vologda_cfo_1g4-meco,bench_latency_spread_cycles,0
vologda_cfo_1g4-meco,bench_samples_per_cycle,16
vologda_cfo_1g4-meco,cell_area_um2,10168.6
vologda_cfo_1g4-meco,core_area_um2,22873.1
vologda_cfo_1g4-meco,die_area_um2,24273.3
vologda_cfo_1g4-meco,excepted_endpoints,812
vologda_cfo_1g4-meco,exceptions,23
vologda_cfo_1g4-meco,hold_slack_ns,0.00948
vologda_cfo_1g4-meco,max_delays_ns,10.714
vologda_cfo_1g4-meco,period_ns,0.714
vologda_cfo_1g4-meco,power_mw,58.9001
vologda_cfo_1g4-meco,setup_slack_ns,0.012397
vologda_cfo_1g4-meco,synth_cells,60521
vologda_cfo_1g4-meco,timed_endpoints,71576
vologda_cfo_1g4-meco,wire_length_um,346012
