name,figure,value
zapala_srp,bench_fail_stop_cycles,11.05
zapala_srp,bench_record_rate_pct,100
zapala_srp,bench_shift_rate_pct,100
zapala_srp,bench_sustained_end_ns,77594
zapala_srp,bench_sustained_start_ns,37564
zapala_srp,cell_area_um2,608288
zapala_srp,core_area_um2,3.4027e+06
zapala_srp,die_area_um2,6.60696e+06
zapala_srp,excepted_endpoints,27808
zapala_srp,exceptions,20
zapala_srp,hold_slack_ns,0.006189
zapala_srp,max_delays_ns,10
zapala_srp,multicycles,3
zapala_srp,period_ns,10
zapala_srp,power_mw,54.4651
zapala_srp,setup_slack_ns,1.22014
zapala_srp,synth_cells,16159
zapala_srp,timed_endpoints,44361
zapala_srp,wire_length_um,2.33177e+06
zapala_srp_eco,bench_fail_stop_cycles,11.05
zapala_srp_eco,bench_record_rate_pct,100
zapala_srp_eco,bench_shift_rate_pct,100
zapala_srp_eco,bench_sustained_end_ns,77594
zapala_srp_eco,bench_sustained_start_ns,37564
zapala_srp_eco,cell_area_um2,613501
zapala_srp_eco,core_area_um2,3.4027e+06
zapala_srp_eco,die_area_um2,6.60696e+06
zapala_srp_eco,excepted_endpoints,27828
zapala_srp_eco,exceptions,19
zapala_srp_eco,hold_slack_ns,0.044216
zapala_srp_eco,max_delays_ns,10
zapala_srp_eco,multicycles,3
zapala_srp_eco,period_ns,10
zapala_srp_eco,power_mw,56.2146
zapala_srp_eco,setup_slack_ns,0.355042
zapala_srp_eco,synth_cells,16159
zapala_srp_eco,timed_endpoints,44273
zapala_srp_eco,wire_length_um,2.44523e+06
