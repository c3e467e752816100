name,figure,value
edec_part,bench_anchor_rate_permille,1000
edec_part,bench_latency_cycles,17
edec_part,bench_nonanchor_end_ns,102104
edec_part,bench_nonanchor_rate_permille,1000
edec_part,bench_nonanchor_start_ns,98070
edec_part,cell_area_um2,7229.13
edec_part,core_area_um2,18811.7
edec_part,die_area_um2,19444.4
edec_part,excepted_endpoints,0
edec_part,exceptions,2
edec_part,hold_slack_ns,0.012998
edec_part,period_ns,1
edec_part,power_mw,43.7963
edec_part,setup_slack_ns,0.005899
edec_part,synth_cells,47075
edec_part,timed_endpoints,25030
edec_part,wire_length_um,327937
edec_top,bench_anchor_rate_permille,1000
edec_top,bench_latency_cycles,17
edec_top,bench_nonanchor_end_ns,102104
edec_top,bench_nonanchor_rate_permille,1000
edec_top,bench_nonanchor_start_ns,98070
edec_top,cell_area_um2,4380.09
edec_top,core_area_um2,203865
edec_top,die_area_um2,208725
edec_top,excepted_endpoints,576
edec_top,exceptions,17
edec_top,hold_slack_ns,0.00358
edec_top,max_delays_ns,1
edec_top,period_ns,1
edec_top,power_mw,358.293
edec_top,setup_slack_ns,0.003209
edec_top,synth_cells,15972
edec_top,timed_endpoints,37504
edec_top,wire_length_um,574077
