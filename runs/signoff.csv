name,figure,value
kenora,bench_burst_end_ns,1.7047e+06
kenora,bench_burst_start_ns,1.69877e+06
kenora,bench_mac_cycles,1055
kenora,bench_pass_latency_cycles,4
kenora,bench_peak_end_ns,1.78134e+06
kenora,bench_peak_start_ns,1.698e+06
kenora,cell_area_um2,1.2174e+06
kenora,core_area_um2,3.16206e+06
kenora,die_area_um2,6.45668e+06
kenora,excepted_endpoints,6644
kenora,exceptions,29
kenora,hold_slack_ns,0.052714
kenora,max_delays_ns,190.606
kenora,period_ns,7.5188
kenora,power_mw,57.7285
kenora,setup_slack_ns,0.248208
kenora,synth_cells,36081
kenora,timed_endpoints,93679
kenora,wire_length_um,3.36143e+06
kenora-eco,bench_burst_end_ns,1.7047e+06
kenora-eco,bench_burst_start_ns,1.69877e+06
kenora-eco,bench_mac_cycles,1056
kenora-eco,bench_pass_latency_cycles,4
kenora-eco,bench_peak_end_ns,1.78134e+06
kenora-eco,bench_peak_start_ns,1.698e+06
kenora-eco,cell_area_um2,1.17792e+06
kenora-eco,core_area_um2,3.16206e+06
kenora-eco,die_area_um2,6.45668e+06
kenora-eco,excepted_endpoints,6640
kenora-eco,exceptions,28
kenora-eco,hold_slack_ns,0.079115
kenora-eco,max_delays_ns,190.606
kenora-eco,period_ns,7.5188
kenora-eco,power_mw,93.7709
kenora-eco,setup_slack_ns,0.221214
kenora-eco,synth_cells,39203
kenora-eco,timed_endpoints,92358
kenora-eco,wire_length_um,3.07476e+06
