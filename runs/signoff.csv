name,figure,value
beluga_cfr,bench_cycles_per_sample,4
beluga_cfr,bench_latency_samples,512
beluga_cfr,cell_area_um2,2.95291e+06
beluga_cfr,core_area_um2,6.23123e+06
beluga_cfr,die_area_um2,6.34733e+06
beluga_cfr,excepted_endpoints,334
beluga_cfr,exceptions,12
beluga_cfr,hold_slack_ns,0.022705
beluga_cfr,max_delays_ns,6.9
beluga_cfr,period_ns,7.2338
beluga_cfr,power_mw,268.793
beluga_cfr,setup_slack_ns,-8.55023
beluga_cfr,synth_cells,175505
beluga_cfr,timed_endpoints,93275
beluga_cfr,wire_length_um,7.70057e+06
