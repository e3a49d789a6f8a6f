name,figure,value
cfl,bench_cycles,3023
cfl,bench_mixed_step_rate_pct,100
cfl,bench_step_rate_pct,100
cfl,cell_area_um2,10153.5
cfl,core_area_um2,29337.4
cfl,die_area_um2,32006.8
cfl,excepted_endpoints,8
cfl,exceptions,6
cfl,hold_slack_ns,0.003323
cfl,max_delays_ns,0.6
cfl,period_ns,1.176
cfl,power_mw,62.3829
cfl,setup_slack_ns,0.030853
cfl,synth_cells,52002
cfl,timed_endpoints,52176
cfl,wire_length_um,403623
