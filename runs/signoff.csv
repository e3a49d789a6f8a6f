name,figure,value
cfl,bench_cycles,3023
cfl,bench_mixed_step_rate_pct,100
cfl,bench_step_rate_pct,100
cfl,cell_area_um2,9922.48
cfl,core_area_um2,29337.4
cfl,die_area_um2,32006.8
cfl,excepted_endpoints,8
cfl,exceptions,5
cfl,hold_slack_ns,0.012612
cfl,logic_power_mw,14.1864
cfl,max_delays_ns,0.6
cfl,period_ns,1.176
cfl,power_mw,55.4516
cfl,setup_slack_ns,0.213107
cfl,synth_cells,53821
cfl,timed_endpoints,65042
cfl,wire_length_um,440813
cfl_1g,bench_cycles,3023
cfl_1g,bench_mixed_step_rate_pct,100
cfl_1g,bench_step_rate_pct,100
cfl_1g,cell_area_um2,9922.48
cfl_1g,core_area_um2,29337.4
cfl_1g,die_area_um2,32006.8
cfl_1g,excepted_endpoints,8
cfl_1g,exceptions,5
cfl_1g,hold_slack_ns,0.012612
cfl_1g,logic_power_mw,16.6491
cfl_1g,max_delays_ns,0.6
cfl_1g,period_ns,1
cfl_1g,power_mw,65.3048
cfl_1g,setup_slack_ns,0.037107
cfl_1g,synth_cells,53821
cfl_1g,timed_endpoints,65042
cfl_1g,wire_length_um,440813
