name,figure,value
pesaro_wcb,bench_close_cycles_under_region_reads,118
pesaro_wcb,bench_flush_cycles_under_region_reads,248
pesaro_wcb,bench_read_hit_latency_cycles,6
pesaro_wcb,bench_write_beats_per_kcycle,888
pesaro_wcb,cell_area_um2,899513
pesaro_wcb,core_area_um2,6.41119e+06
pesaro_wcb,die_area_um2,6.52183e+06
pesaro_wcb,excepted_endpoints,7824
pesaro_wcb,exceptions,9
pesaro_wcb,hold_slack_ns,0.075108
pesaro_wcb,max_delays_ns,26
pesaro_wcb,period_ns,13.333
pesaro_wcb,power_mw,194.117
pesaro_wcb,setup_slack_ns,0.389432
pesaro_wcb,synth_cells,66739
pesaro_wcb,timed_endpoints,64297
pesaro_wcb,wire_length_um,5.79706e+06
