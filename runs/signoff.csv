name,figure,value
beluga_cfr,bench_cycles_per_sample,4
beluga_cfr,bench_latency_samples,512
beluga_cfr,cell_area_um2,2.93795e+06
beluga_cfr,core_area_um2,6.23123e+06
beluga_cfr,die_area_um2,6.34733e+06
beluga_cfr,excepted_endpoints,322
beluga_cfr,exceptions,13
beluga_cfr,hold_slack_ns,0.048764
beluga_cfr,max_delays_ns,6.9
beluga_cfr,period_ns,7.2338
beluga_cfr,power_mw,270.151
beluga_cfr,setup_slack_ns,0.346201
beluga_cfr,synth_cells,179275
beluga_cfr,timed_endpoints,84973
beluga_cfr,wire_length_um,7.67492e+06
beluga_cfr_eco,bench_cycles_per_sample,4
beluga_cfr_eco,bench_latency_samples,512
beluga_cfr_eco,cell_area_um2,2.93795e+06
beluga_cfr_eco,core_area_um2,6.23123e+06
beluga_cfr_eco,die_area_um2,6.34733e+06
beluga_cfr_eco,excepted_endpoints,322
beluga_cfr_eco,exceptions,13
beluga_cfr_eco,hold_slack_ns,0.048764
beluga_cfr_eco,max_delays_ns,6.9
beluga_cfr_eco,period_ns,6.9444
beluga_cfr_eco,power_mw,281.117
beluga_cfr_eco,setup_slack_ns,0.056801
beluga_cfr_eco,synth_cells,179275
beluga_cfr_eco,timed_endpoints,84973
beluga_cfr_eco,wire_length_um,7.67492e+06
