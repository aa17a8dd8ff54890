name,figure,value
csched,bench_fairness_share_error_pct,5.73
csched,bench_grants_per_kcycle,1000
csched,bench_refresh_cycles,8
csched,bench_sample_to_grant_cycles,14
csched,cell_area_um2,12561.3
csched,core_area_um2,27797.6
csched,die_area_um2,28742.4
csched,excepted_endpoints,448
csched,exceptions,40
csched,hold_slack_ns,0.007214
csched,max_delays_ns,1.25
csched,period_ns,1.25
csched,power_mw,93.3739
csched,sample_to_grant_margin,6
csched,setup_slack_ns,0.017424
csched,synth_cells,93410
csched,timed_endpoints,62491
csched,wire_length_um,820695
