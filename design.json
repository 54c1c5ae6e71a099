{
  "top": "pesaro_wcb",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_ecc_enc.sv",
    "rtl/wcb_ecc_dec.sv",
    "rtl/wcb_sram_256x32.sv",
    "rtl/wcb_sram_512x32.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_clock_mux.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_err_collect.sv",
    "rtl/wcb_csr.sv",
    "rtl/wcb_tag_cam.sv",
    "rtl/wcb_hazard.sv",
    "rtl/wcb_merge.sv",
    "rtl/wcb_axi_wr.sv",
    "rtl/wcb_evict.sv",
    "rtl/wcb_ecc_cache.sv",
    "rtl/wcb_axi_rd.sv",
    "rtl/wcb_rd_fill.sv",
    "rtl/wcb_rd_order.sv",
    "rtl/wcb_sched_if.sv",
    "rtl/pesaro_wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_cfg", "period_ns": 26.666, "target_ns": 26.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pesaro_wcb_tb",
    "files": ["tb/wcb_tb_pkg.sv", "tb/pesaro_wcb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_hit",
      "+test=partial_rmw",
      "+test=evict_reads +flush_bound=1192 +close_bound=512 +read_bound=480",
      "+test=ecc_errors",
      "+test=alloc",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wcb_tb_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/pesaro_wcb_func.sdc"]},
  "goal": {"figure": "bench_write_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
