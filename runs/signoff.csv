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
