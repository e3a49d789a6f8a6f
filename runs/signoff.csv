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
cfl8,bench_cycles,4022
cfl8,bench_mixed_step_rate_pct,100
cfl8,bench_step_rate_pct,100
cfl8,cell_area_um2,11099.7
cfl8,core_area_um2,35719
cfl8,die_area_um2,38658.3
cfl8,excepted_endpoints,8
cfl8,exceptions,5
cfl8,hold_slack_ns,0.011404
cfl8,logic_power_mw,14.8118
cfl8,max_delays_ns,0.6
cfl8,period_ns,1.176
cfl8,power_mw,68.3389
cfl8,setup_slack_ns,0.030942
cfl8,synth_cells,57529
cfl8,timed_endpoints,76260
cfl8,wire_length_um,521685
cfl8_dry_run,bench_cycles,4022
cfl8_dry_run,bench_mixed_step_rate_pct,100
cfl8_dry_run,bench_step_rate_pct,100
cfl8_dry_run,cell_area_um2,11099.7
cfl8_dry_run,core_area_um2,35719
cfl8_dry_run,die_area_um2,38658.3
cfl8_dry_run,excepted_endpoints,8
cfl8_dry_run,exceptions,5
cfl8_dry_run,hold_slack_ns,0.011404
cfl8_dry_run,logic_power_mw,14.8123
cfl8_dry_run,max_delays_ns,0.6
cfl8_dry_run,period_ns,1.176
cfl8_dry_run,power_mw,68.3394
cfl8_dry_run,setup_slack_ns,0.030942
cfl8_dry_run,synth_cells,57656
cfl8_dry_run,timed_endpoints,76264
cfl8_dry_run,wire_length_um,521745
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
