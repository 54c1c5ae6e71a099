# release 1.1: the functional ECO of release 1.0 (fair close tracking). The design file, the patched RTL and
# its synthesis are built by make eco1 from patches/close_tracking.patch; the supply grid and its feed points are those
# of release 1.0
include = ["signoff/pesaro_wcb.limits.toml", "signoff/pesaro_wcb.power.toml", "signoff/pesaro_wcb_eco1.frozen.toml"]
name = "pesaro_wcb-eco1"
design = "build/pesaro_wcb_eco1/design.json"

# clk_cfg is divided from clk outside the block and keeps its phase
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/pesaro_wcb_eco1/synth/pesaro_wcb.v"
def = "build/pesaro_wcb_eco1/final/pesaro_wcb.def"
gds = "build/pesaro_wcb_eco1/final/pesaro_wcb.gds"

[[mode]]
name = "func"
sdc = ["constraints/pesaro_wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pesaro_wcb_shift.sdc"]

# ports the locked budgets leave open: scan ports, every port in shift, drivers and loads
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "clk*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0[*]", "u_*.u_macro/addr1[*]", "u_*.u_macro/wmask0[*]"]
reason = "the SRAM Liberty asks 0.04 ns of slew on address and mask pins, which no cell meets, over flat tables; the pins are held to the SDC's 0.75 ns"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pesaro_wcb/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pesaro_wcb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32 bits wide, so the byte offset within a register is not decoded"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "bits 6, 7 and 9 to 15 are reserved in every writable register, so they are not stored"


[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and leaves its two-flop synchronizer on the clock of its domain"

# targets of the ECO on the frozen figures, from the patch's size: 903 cells (750 gates, 107 inverters and 46
# registers) are added and 179 swept. The repair and the shift hold stage buffer and size around them; on
# the development layout of this patch they added about twice the patch and resized 2.5 times it
[[goal]]
figure = "cells_added"
max = 3600

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_resized"
max = 4500

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 20000
