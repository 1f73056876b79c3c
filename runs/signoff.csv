name,figure,value
colyton_cpe,bench_cycles,4063
colyton_cpe,bench_disturb_words_per_cycle,4
colyton_cpe,bench_independent_words_per_cycle,4
colyton_cpe,bench_lag_words_per_cycle,4
colyton_cpe,bench_latency_misses,0
colyton_cpe,bench_loads_words_per_cycle,3.845
colyton_cpe,bench_marker_to_hit_cycles,13
colyton_cpe,bench_stream_words_per_cycle,4
colyton_cpe,cell_area_um2,1.13419e+06
colyton_cpe,core_area_um2,3.58107e+06
colyton_cpe,die_area_um2,3.6646e+06
colyton_cpe,excepted_endpoints,352
colyton_cpe,exceptions,17
colyton_cpe,hold_slack_ns,0.104093
colyton_cpe,max_delays_ns,58.333
colyton_cpe,period_ns,8.333
colyton_cpe,power_mw,34.6319
colyton_cpe,setup_slack_ns,0.031322
colyton_cpe,synth_cells,48806
colyton_cpe,timed_endpoints,35560
colyton_cpe,wire_length_um,3.84587e+06
