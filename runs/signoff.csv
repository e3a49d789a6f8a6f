name,figure,value
cfl,bench_cycles,4022
cfl,bench_mixed_step_rate_pct,100
cfl,bench_step_rate_pct,100
cfl,cell_area_um2,11659.6
cfl,core_area_um2,35925.1
cfl,die_area_um2,38872.6
cfl,excepted_endpoints,8
cfl,exceptions,6
cfl,hold_slack_ns,0.006983
cfl,max_delays_ns,0.6
cfl,period_ns,1.176
cfl,power_mw,76.2224
cfl,setup_slack_ns,0.046201
cfl,synth_cells,58567
cfl,timed_endpoints,60862
cfl,wire_length_um,469954
