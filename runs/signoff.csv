name,figure,value
jeddah_eq,bench_cycles_per_bit,20
jeddah_eq,bench_steady_end_ns,795472
jeddah_eq,bench_steady_start_ns,44227.7
jeddah_eq,cell_area_um2,601169
jeddah_eq,core_area_um2,4.16145e+06
jeddah_eq,die_area_um2,4.2493e+06
jeddah_eq,excepted_endpoints,3108
jeddah_eq,exceptions,16
jeddah_eq,hold_slack_ns,0.065672
jeddah_eq,max_delays_ns,12.66
jeddah_eq,period_ns,12.66
jeddah_eq,power_mw,144.13
jeddah_eq,setup_slack_ns,0.459663
jeddah_eq,synth_cells,73081
jeddah_eq,timed_endpoints,26232
jeddah_eq,wire_length_um,3.29758e+06
jeddah_eq_b,bench_cycles_per_bit,20
jeddah_eq_b,bench_steady_end_ns,795472
jeddah_eq_b,bench_steady_start_ns,44227.7
jeddah_eq_b,cell_area_um2,604707
jeddah_eq_b,core_area_um2,4.16145e+06
jeddah_eq_b,die_area_um2,4.2493e+06
jeddah_eq_b,excepted_endpoints,3108
jeddah_eq_b,exceptions,16
jeddah_eq_b,hold_slack_ns,0.045098
jeddah_eq_b,max_delays_ns,12.66
jeddah_eq_b,period_ns,12.66
jeddah_eq_b,power_mw,144.346
jeddah_eq_b,setup_slack_ns,0.624424
jeddah_eq_b,synth_cells,77906
jeddah_eq_b,timed_endpoints,26232
jeddah_eq_b,wire_length_um,3.29883e+06
