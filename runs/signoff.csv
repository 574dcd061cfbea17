name,figure,value
froe_tcd,bench_latency_max_cycles,544
froe_tcd,bench_latency_spread_cycles,0
froe_tcd,bench_throughput_pct,100
froe_tcd,cell_area_um2,117261
froe_tcd,core_area_um2,5.10064e+06
froe_tcd,die_area_um2,5.3771e+06
froe_tcd,excepted_endpoints,3848
froe_tcd,exceptions,20
froe_tcd,hold_slack_ns,0.108286
froe_tcd,max_delays_ns,7.5
froe_tcd,period_ns,7.5
froe_tcd,power_mw,94.9547
froe_tcd,setup_slack_ns,0.835079
froe_tcd,synth_cells,4187
froe_tcd,timed_endpoints,14414
froe_tcd,wire_length_um,727087
froe_tcd_eco,bench_latency_max_cycles,544
froe_tcd_eco,bench_latency_spread_cycles,0
froe_tcd_eco,bench_throughput_pct,100
froe_tcd_eco,cell_area_um2,117261
froe_tcd_eco,core_area_um2,5.10064e+06
froe_tcd_eco,die_area_um2,5.3771e+06
froe_tcd_eco,excepted_endpoints,3848
froe_tcd_eco,exceptions,20
froe_tcd_eco,hold_slack_ns,0.108159
froe_tcd_eco,max_delays_ns,7.5
froe_tcd_eco,period_ns,7.5
froe_tcd_eco,power_mw,94.9566
froe_tcd_eco,setup_slack_ns,0.689711
froe_tcd_eco,synth_cells,4202
froe_tcd_eco,timed_endpoints,14414
froe_tcd_eco,wire_length_um,731975
tcd_engine,bench_cycles,9925
tcd_engine,cell_area_um2,303845
tcd_engine,core_area_um2,1.07644e+06
tcd_engine,die_area_um2,1.09272e+06
tcd_engine,excepted_endpoints,1704
tcd_engine,exceptions,14
tcd_engine,hold_slack_ns,0.114327
tcd_engine,max_delays_ns,7.5
tcd_engine,period_ns,7.5
tcd_engine,power_mw,21.3048
tcd_engine,setup_slack_ns,1.03392
tcd_engine,synth_cells,19373
tcd_engine,timed_endpoints,14530
tcd_engine,wire_length_um,1.33595e+06
