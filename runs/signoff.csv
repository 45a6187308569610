name,figure,value
kenora,bench_mac_cycles,1056
kenora,bench_pass_latency_cycles,4
kenora,cell_area_um2,1.16059e+06
kenora,core_area_um2,3.16206e+06
kenora,die_area_um2,6.45668e+06
kenora,excepted_endpoints,6636
kenora,exceptions,28
kenora,hold_slack_ns,0.025201
kenora,max_delays_ns,190.606
kenora,period_ns,7.5188
kenora,power_mw,62.9402
kenora,setup_slack_ns,-1.08371
kenora,synth_cells,39519
kenora,timed_endpoints,90768
kenora,wire_length_um,3.0948e+06
