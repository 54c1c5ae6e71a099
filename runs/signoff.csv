name,figure,value
pesaro_wcb,bench_read_hit_latency_cycles,6
pesaro_wcb,bench_write_beats_per_kcycle,888
pesaro_wcb,cell_area_um2,873657
pesaro_wcb,core_area_um2,6.41119e+06
pesaro_wcb,die_area_um2,6.52183e+06
pesaro_wcb,excepted_endpoints,7762
pesaro_wcb,exceptions,9
pesaro_wcb,hold_slack_ns,0.034595
pesaro_wcb,max_delays_ns,26
pesaro_wcb,period_ns,13.333
pesaro_wcb,power_mw,192.722
pesaro_wcb,setup_slack_ns,0.330907
pesaro_wcb,synth_cells,65245
pesaro_wcb,timed_endpoints,63569
pesaro_wcb,wire_length_um,5.75966e+06
