kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
against = "mean"

[[goal]]
figure = "bench_write_beats_per_kcycle"
min = 888

[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 6

# outline fixed at RTL freeze: 3,222.76 x 2,023.68 um die from 44% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6521000
max = 6522700
