name,figure,value
cfl,bench_cycles,3023
cfl,bench_mixed_step_rate_pct,100
cfl,bench_step_rate_pct,100
cfl,cell_area_um2,9682.71
cfl,core_area_um2,29337.4
cfl,die_area_um2,32006.8
cfl,excepted_endpoints,8
cfl,exceptions,5
cfl,hold_slack_ns,0.010169
cfl,max_delays_ns,0.6
cfl,period_ns,1.176
cfl,power_mw,62.2215
cfl,setup_slack_ns,0.062004
cfl,synth_cells,52002
cfl,timed_endpoints,64789
cfl,wire_length_um,420264
cfl_eco,bench_cycles,3023
cfl_eco,bench_mixed_step_rate_pct,100
cfl_eco,bench_step_rate_pct,100
cfl_eco,cell_area_um2,9711.13
cfl_eco,core_area_um2,29337.4
cfl_eco,die_area_um2,32006.8
cfl_eco,excepted_endpoints,8
cfl_eco,exceptions,5
cfl_eco,hold_slack_ns,0.006348
cfl_eco,max_delays_ns,0.6
cfl_eco,period_ns,1.176
cfl_eco,power_mw,62.2539
cfl_eco,setup_slack_ns,0.062004
cfl_eco,synth_cells,52298
cfl_eco,timed_endpoints,64964
cfl_eco,wire_length_um,422263
