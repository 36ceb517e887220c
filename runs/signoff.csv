name,figure,value
ptc,bench_cluster_rate_pct,100
ptc,bench_latency_cycles,9
ptc,cell_area_um2,488547
ptc,core_area_um2,4.0695e+06
ptc,die_area_um2,4.12265e+06
ptc,die_aspect,1.5
ptc,excepted_endpoints,508
ptc,exceptions,12
ptc,hold_slack_ns,0.031001
ptc,max_delays_ns,78.333
ptc,period_ns,13.333
ptc,power_mw,106.389
ptc,setup_slack_ns,0.568723
ptc,synth_cells,43201
ptc,timed_endpoints,20750
ptc,wire_length_um,2.57018e+06
ptc_78,bench_cluster_rate_pct,100
ptc_78,bench_latency_cycles,9
ptc_78,cell_area_um2,475168
ptc_78,core_area_um2,4.0695e+06
ptc_78,die_area_um2,4.12265e+06
ptc_78,die_aspect,1.5
ptc_78,eco_cells_touched_pct,2.54202
ptc_78,excepted_endpoints,508
ptc_78,exceptions,12
ptc_78,hold_slack_ns,0.056016
ptc_78,max_delays_ns,91.153
ptc_78,period_ns,12.82
ptc_78,power_mw,107.04
ptc_78,setup_slack_ns,0.237682
ptc_78,synth_cells,43201
ptc_78,timed_endpoints,20750
ptc_78,wire_length_um,2.56016e+06
ptc_78b,bench_cluster_rate_pct,100
ptc_78b,bench_latency_cycles,9
ptc_78b,cell_area_um2,481910
ptc_78b,core_area_um2,4.0695e+06
ptc_78b,die_area_um2,4.12265e+06
ptc_78b,die_aspect,1.5
ptc_78b,eco_cells_touched,755
ptc_78b,excepted_endpoints,524
ptc_78b,exceptions,12
ptc_78b,hold_slack_ns,0.056016
ptc_78b,max_delays_ns,91.153
ptc_78b,period_ns,12.82
ptc_78b,power_mw,107.19
ptc_78b,setup_slack_ns,0.239426
ptc_78b,synth_cells,43305
ptc_78b,timed_endpoints,20894
ptc_78b,wire_length_um,2.57765e+06
ptc_78b1,bench_cluster_rate_pct,100
ptc_78b1,bench_latency_cycles,9
ptc_78b1,cell_area_um2,481910
ptc_78b1,core_area_um2,4.0695e+06
ptc_78b1,die_area_um2,4.12265e+06
ptc_78b1,die_aspect,1.5
ptc_78b1,eco_cells_touched_pct,0
ptc_78b1,excepted_endpoints,524
ptc_78b1,exceptions,12
ptc_78b1,hold_slack_ns,0.056016
ptc_78b1,max_delays_ns,91.153
ptc_78b1,period_ns,12.82
ptc_78b1,power_mw,107.199
ptc_78b1,setup_slack_ns,0.239422
ptc_78b1,synth_cells,43313
ptc_78b1,timed_endpoints,20894
ptc_78b1,wire_length_um,2.57866e+06
