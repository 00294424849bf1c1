name,figure,value
bchd_engine,bench_clean_latency_cycles,6
bchd_engine,cell_area_um2,340436
bchd_engine,core_area_um2,1.1398e+06
bchd_engine,die_area_um2,1.15846e+06
bchd_engine,excepted_endpoints,0
bchd_engine,exceptions,5
bchd_engine,hold_slack_ns,0.096606
bchd_engine,period_ns,8.695
bchd_engine,power_mw,11.6426
bchd_engine,setup_slack_ns,-1.40088
bchd_engine,synth_cells,15228
bchd_engine,timed_endpoints,11771
bchd_engine,wire_length_um,1.18174e+06
