name,figure,value
cfl,bench_cycles,3023
cfl,bench_mixed_step_rate_pct,100
cfl,bench_step_rate_pct,100
cfl,cell_area_um2,9820.69
cfl,core_area_um2,29337.4
cfl,die_area_um2,32006.8
cfl,excepted_endpoints,8
cfl,exceptions,5
cfl,hold_slack_ns,0.011571
cfl,logic_power_mw,14.2071
cfl,max_delays_ns,0.6
cfl,period_ns,1.176
cfl,power_mw,55.4662
cfl,setup_slack_ns,0.05254
cfl,synth_cells,51309
cfl,timed_endpoints,65042
cfl,wire_length_um,430611
