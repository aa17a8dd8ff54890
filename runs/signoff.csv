name,figure,value
csched,bench_grants_per_kcycle,1000
csched,bench_refresh_cycles,8
csched,bench_sample_to_grant_cycles,15
csched,cell_area_um2,12062.1
csched,core_area_um2,27797.6
csched,die_area_um2,28742.4
csched,excepted_endpoints,448
csched,exceptions,40
csched,hold_slack_ns,0.005681
csched,max_delays_ns,1.25
csched,period_ns,1.25
csched,power_mw,92.808
csched,sample_to_grant_margin,7
csched,setup_slack_ns,0.040079
csched,synth_cells,90867
csched,timed_endpoints,60832
csched,wire_length_um,761934
