{
  "top": "pahrump_demod",
  "files": [
    "rtl/demod_icg.sv",
    "rtl/demod_sync.sv",
    "rtl/demod_sram64.sv",
    "rtl/demod_sram32.sv",
    "rtl/demod_frontend.sv",
    "rtl/demod_binavg.sv",
    "rtl/demod_diffrot.sv",
    "rtl/demod_atan.sv",
    "rtl/demod_unwrap.sv",
    "rtl/demod_lane.sv",
    "rtl/demod_ctrl.sv",
    "rtl/demod_ring.sv",
    "rtl/pahrump_demod.sv"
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
    "files": ["tb/pahrump_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
