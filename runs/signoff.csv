name,figure,value
monohull,bench_shot_interval_cycles,32
monohull,bench_veto_latency_cycles,32
monohull,cell_area_um2,2.6798e+06
monohull,core_area_um2,8.75802e+06
monohull,die_area_um2,8.88683e+06
monohull,excepted_endpoints,10143
monohull,exceptions,21
monohull,hold_slack_ns,0.075925
monohull,max_delays_ns,6.25
monohull,period_ns,6.25
monohull,power_mw,153.699
monohull,setup_slack_ns,0.068982
monohull,synth_cells,117656
monohull,timed_endpoints,122729
monohull,wire_length_um,1.14132e+07
