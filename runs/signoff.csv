name,figure,value
fsync,bench_pass_cycles,1024
fsync,cell_area_um2,1.11301e+06
fsync,core_area_um2,5.47538e+06
fsync,die_area_um2,6.9889e+06
fsync,excepted_endpoints,666
fsync,exceptions,18
fsync,hold_slack_ns,-2.10885
fsync,max_delays_ns,30
fsync,period_ns,10
fsync,power_mw,278.191
fsync,setup_slack_ns,-1.8651
fsync,synth_cells,64090
fsync,timed_endpoints,96727
fsync,wire_length_um,6.40915e+06
