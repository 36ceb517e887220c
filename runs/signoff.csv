name,figure,value
ptc,bench_cluster_rate_pct,100
ptc,bench_latency_cycles,9
ptc,cell_area_um2,490378
ptc,core_area_um2,4.07623e+06
ptc,die_area_um2,4.16384e+06
ptc,excepted_endpoints,508
ptc,exceptions,12
ptc,hold_slack_ns,0.061201
ptc,max_delays_ns,78.333
ptc,period_ns,13.333
ptc,power_mw,106.173
ptc,setup_slack_ns,0.566941
ptc,synth_cells,43201
ptc,timed_endpoints,20710
ptc,wire_length_um,2.58297e+06
