name,figure,value
bchd,bench_chien_bits_per_cycle,8
bchd,bench_full_path_cycles_per_sector,133.5
bchd,bench_mixed_cycles_per_sector,133
bchd,cell_area_um2,297195
bchd,core_area_um2,6.32195e+06
bchd,die_area_um2,6.36737e+06
bchd,excepted_endpoints,8
bchd,exceptions,7
bchd,full_path_rate_at_8_bits,133.5
bchd,hold_slack_ns,0.055151
bchd,max_delays_ns,4
bchd,period_ns,8.695
bchd,power_mw,64.2295
bchd,setup_slack_ns,0.447788
bchd,synth_cells,7943
bchd,timed_endpoints,11067
bchd,wire_length_um,1.37942e+06
bchd_engine,bench_clean_latency_cycles,6
bchd_engine,cell_area_um2,347340
bchd_engine,core_area_um2,1.14518e+06
bchd_engine,die_area_um2,1.16389e+06
bchd_engine,excepted_endpoints,0
bchd_engine,exceptions,5
bchd_engine,hold_slack_ns,0.043653
bchd_engine,period_ns,8.695
bchd_engine,power_mw,11.8038
bchd_engine,setup_slack_ns,0.188748
bchd_engine,synth_cells,15812
bchd_engine,timed_endpoints,11771
bchd_engine,wire_length_um,1.21128e+06
