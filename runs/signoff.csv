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
pesaro_wcb,cell_area_um2,896698
pesaro_wcb,core_area_um2,6.41119e+06
pesaro_wcb,die_area_um2,6.52183e+06
pesaro_wcb,excepted_endpoints,8684
pesaro_wcb,exceptions,9
pesaro_wcb,hold_slack_ns,0.072092
pesaro_wcb,max_delays_ns,26
pesaro_wcb,period_ns,13.333
pesaro_wcb,power_mw,192.278
pesaro_wcb,setup_slack_ns,0.421012
pesaro_wcb,synth_cells,66559
pesaro_wcb,timed_endpoints,64297
pesaro_wcb,wire_length_um,6.02546e+06
