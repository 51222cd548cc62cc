{
  "top": "pahrump_demod",
  "files": [
    "build/eco/dither_reset/rtl/demod_icg.sv",
    "build/eco/dither_reset/rtl/demod_sync.sv",
    "build/eco/dither_reset/rtl/demod_sram64.sv",
    "build/eco/dither_reset/rtl/demod_sram32.sv",
    "build/eco/dither_reset/rtl/demod_frontend.sv",
    "build/eco/dither_reset/rtl/demod_binavg.sv",
    "build/eco/dither_reset/rtl/demod_diffrot.sv",
    "build/eco/dither_reset/rtl/demod_atan.sv",
    "build/eco/dither_reset/rtl/demod_unwrap.sv",
    "build/eco/dither_reset/rtl/demod_lane.sv",
    "build/eco/dither_reset/rtl/demod_ctrl.sv",
    "build/eco/dither_reset/rtl/demod_ring.sv",
    "build/eco/dither_reset/rtl/pahrump_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pahrump_demod_tb",
    "files": ["build/eco/dither_reset/tb/pahrump_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases_dither"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=k4", "+test=idle", "+test=drift", "+test=range", "+test=gaps",
                 "+test=ring", "+test=reset", "+test=handshake", "+test=random", "+test=long", "+test=scan"]
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pahrump_demod.sdc"]},
  "goal": {"figure": "bench_bins_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
