name,figure,value
froe_tcd,bench_latency_max_cycles,544
froe_tcd,bench_latency_spread_cycles,0
froe_tcd,bench_throughput_pct,100
froe_tcd,cell_area_um2,115267
froe_tcd,core_area_um2,5.32917e+06
froe_tcd,die_area_um2,5.61167e+06
froe_tcd,excepted_endpoints,2082
froe_tcd,exceptions,17
froe_tcd,hold_slack_ns,0.138647
froe_tcd,max_delays_ns,7.5
froe_tcd,period_ns,7.5
froe_tcd,power_mw,79.9227
froe_tcd,setup_slack_ns,0.531815
froe_tcd,synth_cells,4211
froe_tcd,timed_endpoints,10786
froe_tcd,wire_length_um,720153
tcd_engine,bench_latency_max_cycles,544
tcd_engine,bench_latency_spread_cycles,0
tcd_engine,bench_throughput_pct,100
tcd_engine,cell_area_um2,299080
tcd_engine,core_area_um2,1.12662e+06
tcd_engine,die_area_um2,1.14328e+06
tcd_engine,excepted_endpoints,1284
tcd_engine,exceptions,11
tcd_engine,hold_slack_ns,0.123342
tcd_engine,max_delays_ns,7.5
tcd_engine,period_ns,7.5
tcd_engine,power_mw,17.6251
tcd_engine,setup_slack_ns,0.954772
tcd_engine,synth_cells,19542
tcd_engine,timed_endpoints,10823
tcd_engine,wire_length_um,1.33101e+06
