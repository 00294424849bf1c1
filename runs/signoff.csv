name,figure,value
bchd,bench_chien_bits_per_cycle,8
bchd,bench_full_path_cycles_per_sector,133.5
bchd,bench_mixed_cycles_per_sector,133
bchd,cell_area_um2,303985
bchd,core_area_um2,6.32195e+06
bchd,die_area_um2,6.36737e+06
bchd,excepted_endpoints,8
bchd,exceptions,6
bchd,full_path_rate_at_8_bits,133.5
bchd,hold_slack_ns,0.015437
bchd,max_delays_ns,4
bchd,period_ns,8.695
bchd,power_mw,67.5152
bchd,setup_slack_ns,0.710235
bchd,synth_cells,7943
bchd,timed_endpoints,13484
bchd,wire_length_um,1.40294e+06
bchd_eco1,bench_chien_bits_per_cycle,8
bchd_eco1,bench_full_path_cycles_per_sector,133.5
bchd_eco1,bench_mixed_cycles_per_sector,133
bchd_eco1,cell_area_um2,303985
bchd_eco1,core_area_um2,6.32195e+06
bchd_eco1,die_area_um2,6.36737e+06
bchd_eco1,excepted_endpoints,8
bchd_eco1,exceptions,6
bchd_eco1,full_path_rate_at_8_bits,133.5
bchd_eco1,hold_slack_ns,0.015437
bchd_eco1,max_delays_ns,4
bchd_eco1,period_ns,8.695
bchd_eco1,power_mw,67.5154
bchd_eco1,setup_slack_ns,0.710238
bchd_eco1,synth_cells,7943
bchd_eco1,timed_endpoints,13484
bchd_eco1,wire_length_um,1.4033e+06
bchd_engine,bench_clean_latency_cycles,6
bchd_engine,cell_area_um2,354706
bchd_engine,core_area_um2,1.14518e+06
bchd_engine,die_area_um2,1.16389e+06
bchd_engine,excepted_endpoints,0
bchd_engine,exceptions,4
bchd_engine,hold_slack_ns,0.036685
bchd_engine,period_ns,8.695
bchd_engine,power_mw,12.4415
bchd_engine,setup_slack_ns,0.348248
bchd_engine,synth_cells,15812
bchd_engine,timed_endpoints,14194
bchd_engine,wire_length_um,1.22588e+06
