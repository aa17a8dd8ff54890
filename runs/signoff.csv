name,figure,value
csched,bench_fairness_share_error_pct,5.73
csched,bench_grants_per_kcycle,1000
csched,bench_refresh_cycles,8
csched,bench_sample_to_grant_cycles,15
csched,cell_area_um2,12619.6
csched,core_area_um2,27797.6
csched,die_area_um2,28742.4
csched,excepted_endpoints,448
csched,exceptions,40
csched,hold_slack_ns,0.002858
csched,max_delays_ns,1.25
csched,period_ns,1.25
csched,power_mw,93.4816
csched,sample_to_grant_margin,7
csched,setup_slack_ns,0.039909
csched,synth_cells,94647
csched,timed_endpoints,62491
csched,wire_length_um,810404
