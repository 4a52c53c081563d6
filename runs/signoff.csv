name,figure,value
jeddah_eq,bench_cycles_per_bit,20
jeddah_eq,bench_steady_end_ns,795472
jeddah_eq,bench_steady_start_ns,44227.7
jeddah_eq,cell_area_um2,588407
jeddah_eq,core_area_um2,4.16145e+06
jeddah_eq,die_area_um2,4.2493e+06
jeddah_eq,excepted_endpoints,3108
jeddah_eq,exceptions,16
jeddah_eq,hold_slack_ns,0.084109
jeddah_eq,max_delays_ns,12.66
jeddah_eq,period_ns,12.66
jeddah_eq,power_mw,139.278
jeddah_eq,setup_slack_ns,0.383604
jeddah_eq,synth_cells,73030
jeddah_eq,timed_endpoints,26237
jeddah_eq,wire_length_um,3.29728e+06
jeddah_eq_b,bench_cycles_per_bit,20
jeddah_eq_b,bench_steady_end_ns,795472
jeddah_eq_b,bench_steady_start_ns,44227.7
jeddah_eq_b,cell_area_um2,591617
jeddah_eq_b,core_area_um2,4.16145e+06
jeddah_eq_b,die_area_um2,4.2493e+06
jeddah_eq_b,excepted_endpoints,3108
jeddah_eq_b,exceptions,16
jeddah_eq_b,hold_slack_ns,0.046501
jeddah_eq_b,max_delays_ns,12.66
jeddah_eq_b,period_ns,12.66
jeddah_eq_b,power_mw,139.482
jeddah_eq_b,setup_slack_ns,0.415511
jeddah_eq_b,synth_cells,78001
jeddah_eq_b,timed_endpoints,26237
jeddah_eq_b,wire_length_um,3.29745e+06
