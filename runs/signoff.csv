name,figure,value
jeddah_eq,bench_cycles_per_bit,20
jeddah_eq,bench_steady_end_ns,803233
jeddah_eq,bench_steady_start_ns,51988.3
jeddah_eq,cell_area_um2,581727
jeddah_eq,core_area_um2,4.16145e+06
jeddah_eq,die_area_um2,4.2493e+06
jeddah_eq,hold_slack_ns,0.045348
jeddah_eq,period_ns,12.66
jeddah_eq,power_mw,142.051
jeddah_eq,setup_slack_ns,0.284995
jeddah_eq,synth_cells,72635
jeddah_eq,wire_length_um,3.13905e+06
