name,figure,value
kranji_npd,bench_cycles,3.1045e+06
kranji_npd,bench_drain_cycles,790
kranji_npd,bench_report_latency_cycles,889
kranji_npd,bench_tone_update_cycles,56
kranji_npd,cell_area_um2,1.36772e+06
kranji_npd,core_area_um2,3.03023e+06
kranji_npd,die_area_um2,3.1113e+06
kranji_npd,excepted_endpoints,13978
kranji_npd,exceptions,6
kranji_npd,hold_slack_ns,0.029822
kranji_npd,max_delays_ns,47.2338
kranji_npd,period_ns,7.2338
kranji_npd,power_mw,43.9652
kranji_npd,setup_slack_ns,0.102409
kranji_npd,synth_cells,67937
kranji_npd,timed_endpoints,53841
kranji_npd,wire_length_um,3.84323e+06
kranji_npd_b,bench_cycles,3.1045e+06
kranji_npd_b,bench_drain_cycles,782
kranji_npd_b,bench_report_latency_cycles,913
kranji_npd_b,bench_tone_update_cycles,56
kranji_npd_b,cell_area_um2,1.30973e+06
kranji_npd_b,core_area_um2,3.65959e+06
kranji_npd_b,die_area_um2,3.74867e+06
kranji_npd_b,excepted_endpoints,12110
kranji_npd_b,exceptions,6
kranji_npd_b,hold_slack_ns,0.021702
kranji_npd_b,max_delays_ns,46.9444
kranji_npd_b,period_ns,6.9444
kranji_npd_b,power_mw,45.1338
kranji_npd_b,setup_slack_ns,0.13724
kranji_npd_b,synth_cells,65947
kranji_npd_b,timed_endpoints,50206
kranji_npd_b,wire_length_um,3.82403e+06
kranji_npd_eco144,bench_cycles,3.1045e+06
kranji_npd_eco144,bench_drain_cycles,790
kranji_npd_eco144,bench_report_latency_cycles,889
kranji_npd_eco144,bench_tone_update_cycles,56
kranji_npd_eco144,cell_area_um2,1.36779e+06
kranji_npd_eco144,core_area_um2,3.03023e+06
kranji_npd_eco144,die_area_um2,3.1113e+06
kranji_npd_eco144,eco_touched_share,0.000159955
kranji_npd_eco144,excepted_endpoints,13978
kranji_npd_eco144,exceptions,6
kranji_npd_eco144,hold_slack_ns,0.030784
kranji_npd_eco144,max_delays_ns,46.9444
kranji_npd_eco144,period_ns,6.9444
kranji_npd_eco144,power_mw,45.8001
kranji_npd_eco144,setup_slack_ns,0.010177
kranji_npd_eco144,synth_cells,67937
kranji_npd_eco144,timed_endpoints,53841
kranji_npd_eco144,wire_length_um,3.8432e+06
