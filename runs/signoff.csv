name,figure,value
monohull,bench_shot_interval_cycles,32
monohull,bench_veto_latency_cycles,32
monohull,cell_area_um2,2.72012e+06
monohull,core_area_um2,8.44163e+06
monohull,die_area_um2,8.56796e+06
monohull,excepted_endpoints,10231
monohull,exceptions,21
monohull,hold_slack_ns,0.11849
monohull,max_delays_ns,6.25
monohull,period_ns,6.25
monohull,power_mw,153.577
monohull,setup_slack_ns,0.121291
monohull,synth_cells,117667
monohull,timed_endpoints,124783
monohull,wire_length_um,1.13495e+07
monohull_b0,bench_shot_interval_cycles,32
monohull_b0,bench_veto_latency_cycles,32
monohull_b0,cell_area_um2,2.72012e+06
monohull_b0,core_area_um2,8.44163e+06
monohull_b0,die_area_um2,8.56796e+06
monohull_b0,excepted_endpoints,10231
monohull_b0,exceptions,21
monohull_b0,hold_slack_ns,0.11849
monohull_b0,max_delays_ns,6.25
monohull_b0,period_ns,6.25
monohull_b0,power_mw,153.578
monohull_b0,setup_slack_ns,0.121291
monohull_b0,synth_cells,117664
monohull_b0,timed_endpoints,124783
monohull_b0,wire_length_um,1.13513e+07
monohull_c0,bench_shot_interval_cycles,32
monohull_c0,bench_veto_latency_cycles,32
monohull_c0,cell_area_um2,2.70715e+06
monohull_c0,core_area_um2,8.44163e+06
monohull_c0,die_area_um2,8.56796e+06
monohull_c0,excepted_endpoints,10233
monohull_c0,exceptions,21
monohull_c0,hold_slack_ns,0.109784
monohull_c0,max_delays_ns,6.25
monohull_c0,period_ns,6.25
monohull_c0,power_mw,88.806
monohull_c0,setup_slack_ns,0.302556
monohull_c0,synth_cells,107010
monohull_c0,timed_endpoints,124425
monohull_c0,wire_length_um,1.11491e+07
