name,figure,value
jeddah_eq,bench_cycles_per_bit,20
jeddah_eq,bench_steady_end_ns,795472
jeddah_eq,bench_steady_start_ns,44227.7
jeddah_eq,cell_area_um2,589597
jeddah_eq,core_area_um2,4.16145e+06
jeddah_eq,die_area_um2,4.2493e+06
jeddah_eq,excepted_endpoints,3114
jeddah_eq,exceptions,16
jeddah_eq,hold_slack_ns,0.055572
jeddah_eq,max_delays_ns,12.66
jeddah_eq,period_ns,12.66
jeddah_eq,power_mw,138.532
jeddah_eq,setup_slack_ns,0.072286
jeddah_eq,synth_cells,73030
jeddah_eq,timed_endpoints,26240
jeddah_eq,wire_length_um,3.31504e+06
jeddah_eq_b,bench_cycles_per_bit,20
jeddah_eq_b,bench_steady_end_ns,795472
jeddah_eq_b,bench_steady_start_ns,44227.7
jeddah_eq_b,cell_area_um2,593110
jeddah_eq_b,core_area_um2,4.16145e+06
jeddah_eq_b,die_area_um2,4.2493e+06
jeddah_eq_b,excepted_endpoints,3114
jeddah_eq_b,exceptions,16
jeddah_eq_b,hold_slack_ns,0.034027
jeddah_eq_b,max_delays_ns,12.66
jeddah_eq_b,period_ns,12.66
jeddah_eq_b,power_mw,138.778
jeddah_eq_b,setup_slack_ns,0.124866
jeddah_eq_b,synth_cells,78165
jeddah_eq_b,timed_endpoints,26240
jeddah_eq_b,wire_length_um,3.3158e+06
