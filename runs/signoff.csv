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
pesaro_wcb-eco1,bench_close_cycles_under_flicker_0,160
pesaro_wcb-eco1,bench_close_cycles_under_flicker_1,213
pesaro_wcb-eco1,bench_close_cycles_under_flicker_2,169
pesaro_wcb-eco1,bench_close_cycles_under_flicker_3,166
pesaro_wcb-eco1,bench_close_cycles_under_flicker_4,172
pesaro_wcb-eco1,bench_close_cycles_under_flicker_5,172
pesaro_wcb-eco1,bench_close_cycles_under_region_reads,118
pesaro_wcb-eco1,bench_flush_cycles_under_region_reads,248
pesaro_wcb-eco1,bench_read_hit_latency_cycles,6
pesaro_wcb-eco1,bench_write_beats_per_kcycle,888
pesaro_wcb-eco1,cell_area_um2,908028
pesaro_wcb-eco1,core_area_um2,6.41119e+06
pesaro_wcb-eco1,die_area_um2,6.52183e+06
pesaro_wcb-eco1,excepted_endpoints,7934
pesaro_wcb-eco1,exceptions,9
pesaro_wcb-eco1,hold_slack_ns,0.09821
pesaro_wcb-eco1,max_delays_ns,26
pesaro_wcb-eco1,period_ns,13.333
pesaro_wcb-eco1,power_mw,194.683
pesaro_wcb-eco1,setup_slack_ns,0.282298
pesaro_wcb-eco1,synth_cells,66721
pesaro_wcb-eco1,timed_endpoints,64622
pesaro_wcb-eco1,wire_length_um,5.90534e+06
