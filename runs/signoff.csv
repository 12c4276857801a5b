name,figure,value
beluga_cfr,bench_cycles_per_sample,4
beluga_cfr,bench_latency_samples,512
beluga_cfr,cell_area_um2,3.01643e+06
beluga_cfr,core_area_um2,6.23123e+06
beluga_cfr,die_area_um2,6.34733e+06
beluga_cfr,excepted_endpoints,320
beluga_cfr,exceptions,13
beluga_cfr,hold_slack_ns,0.027561
beluga_cfr,max_delays_ns,6.9
beluga_cfr,period_ns,7.2338
beluga_cfr,power_mw,271.824
beluga_cfr,setup_slack_ns,0.310617
beluga_cfr,synth_cells,178023
beluga_cfr,timed_endpoints,86032
beluga_cfr,wire_length_um,7.80346e+06
beluga_cfr_eco,bench_cycles_per_sample,4
beluga_cfr_eco,bench_latency_samples,512
beluga_cfr_eco,cell_area_um2,3.01675e+06
beluga_cfr_eco,core_area_um2,6.23123e+06
beluga_cfr_eco,die_area_um2,6.34733e+06
beluga_cfr_eco,excepted_endpoints,320
beluga_cfr_eco,exceptions,13
beluga_cfr_eco,hold_slack_ns,0.027516
beluga_cfr_eco,max_delays_ns,6.9
beluga_cfr_eco,period_ns,6.9444
beluga_cfr_eco,power_mw,282.857
beluga_cfr_eco,setup_slack_ns,0.020217
beluga_cfr_eco,synth_cells,178023
beluga_cfr_eco,timed_endpoints,86032
beluga_cfr_eco,wire_length_um,7.80232e+06
