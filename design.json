{
  "top": "swordfish_demod",
  "files": [
    "rtl/swordfish_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/swordfish_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_axil", "period_ns": 15.036, "target_ns": 15.036}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axil_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/swordfish_demod.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
