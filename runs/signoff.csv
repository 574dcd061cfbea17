name,figure,value
froe_tcd,bench_latency_max_cycles,544
froe_tcd,bench_latency_spread_cycles,0
froe_tcd,bench_throughput_pct,100
froe_tcd,cell_area_um2,168084
froe_tcd,core_area_um2,5.10064e+06
froe_tcd,die_area_um2,5.3771e+06
froe_tcd,excepted_endpoints,5092
froe_tcd,exceptions,19
froe_tcd,hold_slack_ns,0.112151
froe_tcd,max_delays_ns,8.5
froe_tcd,period_ns,6.5
froe_tcd,power_mw,100.649
froe_tcd,setup_slack_ns,0.247268
froe_tcd,synth_cells,5298
froe_tcd,timed_endpoints,20662
froe_tcd,wire_length_um,1.0442e+06
tcd_engine,bench_cycles,9925
tcd_engine,cell_area_um2,303056
tcd_engine,core_area_um2,1.07644e+06
tcd_engine,die_area_um2,1.09272e+06
tcd_engine,excepted_endpoints,0
tcd_engine,exceptions,8
tcd_engine,hold_slack_ns,0.123226
tcd_engine,period_ns,6.5
tcd_engine,power_mw,21.4099
tcd_engine,setup_slack_ns,0.352433
tcd_engine,synth_cells,19419
tcd_engine,timed_endpoints,15652
tcd_engine,wire_length_um,1.36999e+06
