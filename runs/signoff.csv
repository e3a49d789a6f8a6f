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
