include = "signoff/pesaro_wcb.limits.toml"
design = "design.json"

[files]
synth = "build/pesaro_wcb/synth/pesaro_wcb.v"
def = "build/pesaro_wcb/final/pesaro_wcb.def"
gds = "build/pesaro_wcb/final/pesaro_wcb.gds"

[[mode]]
name = "func"
sdc = ["constraints/pesaro_wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pesaro_wcb_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
