{
  "top": "mandevilla_lqm",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_top",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=guard",
      "+test=ssb",
      "+test=regs",
      "+test=ingress",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=dr1_power",
      "+test=dr2_idle",
      "+test=dr3_fill",
      "+test=dr4_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lqm_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mandevilla_lqm_func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
