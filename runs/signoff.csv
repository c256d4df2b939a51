name,figure,value
fsync,bench_pass_cycles,1024
fsync,cell_area_um2,1.16509e+06
fsync,core_area_um2,6.67323e+06
fsync,die_area_um2,6.87399e+06
fsync,excepted_endpoints,666
fsync,exceptions,18
fsync,hold_slack_ns,0.090205
fsync,max_delays_ns,30
fsync,period_ns,10
fsync,power_mw,282.51
fsync,setup_slack_ns,0.189641
fsync,synth_cells,64005
fsync,timed_endpoints,96727
fsync,wire_length_um,6.43793e+06
fsync_eco,bench_pass_cycles,1024
fsync_eco,cell_area_um2,1.1764e+06
fsync_eco,core_area_um2,6.67323e+06
fsync_eco,die_area_um2,6.87399e+06
fsync_eco,eco_changed_cells_pct,3.17412
fsync_eco,excepted_endpoints,666
fsync_eco,exceptions,18
fsync_eco,hold_slack_ns,0.08483
fsync_eco,max_delays_ns,30
fsync_eco,period_ns,10
fsync_eco,power_mw,285.75
fsync_eco,setup_slack_ns,0.088201
fsync_eco,synth_cells,64005
fsync_eco,timed_endpoints,96727
fsync_eco,wire_length_um,6.46909e+06
fsync_feco,bench_pass_cycles,1024
fsync_feco,cell_area_um2,1.17873e+06
fsync_feco,core_area_um2,6.67323e+06
fsync_feco,die_area_um2,6.87399e+06
fsync_feco,excepted_endpoints,734
fsync_feco,exceptions,18
fsync_feco,feco_changed_cells_pct,0.306628
fsync_feco,feco_moved_cells_pct,0.809416
fsync_feco,hold_slack_ns,0.072309
fsync_feco,max_delays_ns,30
fsync_feco,period_ns,10
fsync_feco,power_mw,286.044
fsync_feco,setup_slack_ns,-0.023514
fsync_feco,synth_cells,64385
fsync_feco,timed_endpoints,96887
fsync_feco,wire_length_um,6.53057e+06
