name,figure,value
pesaro_wcb,bench_close_cycles_under_flicker_0,160
pesaro_wcb,bench_close_cycles_under_flicker_1,213
pesaro_wcb,bench_close_cycles_under_flicker_2,169
pesaro_wcb,bench_close_cycles_under_flicker_3,172
pesaro_wcb,bench_close_cycles_under_flicker_4,166
pesaro_wcb,bench_close_cycles_under_flicker_5,217
pesaro_wcb,bench_close_cycles_under_region_reads,112
pesaro_wcb,bench_flush_cycles_under_region_reads,240
pesaro_wcb,bench_read_hit_latency_cycles,6
pesaro_wcb,bench_write_beats_per_kcycle,888
pesaro_wcb,cell_area_um2,893349
pesaro_wcb,core_area_um2,6.41119e+06
pesaro_wcb,die_area_um2,6.52183e+06
pesaro_wcb,excepted_endpoints,8686
pesaro_wcb,exceptions,9
pesaro_wcb,hold_slack_ns,0.067429
pesaro_wcb,max_delays_ns,26
pesaro_wcb,period_ns,13.333
pesaro_wcb,power_mw,191.217
pesaro_wcb,setup_slack_ns,0.504912
pesaro_wcb,synth_cells,66468
pesaro_wcb,timed_endpoints,64297
pesaro_wcb,wire_length_um,5.85626e+06
