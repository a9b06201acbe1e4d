{
  "top": "yasso_mrc",
  "files": [
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_sram.sv",
    "rtl/mrc_bank.sv",
    "rtl/mrc_input_stage.sv",
    "rtl/mrc_key_builder.sv",
    "rtl/mrc_match_combine.sv",
    "rtl/mrc_resolution.sv",
    "rtl/mrc_counters.sv",
    "rtl/mrc_update_engine.sv",
    "rtl/mrc_bist_ctrl.sv",
    "rtl/mrc_config.sv",
    "rtl/mrc_reg_core.sv",
    "rtl/mrc_reg_port.sv",
    "rtl/yasso_mrc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "yasso_mrc_tb",
    "files": ["tb/mrc_model.sv", "tb/yasso_mrc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rule_write_idle +seed=2",
      "+test=rule_write_traffic +seed=3",
      "+test=gaps +seed=4",
      "+test=config +seed=5",
      "+test=counters +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_reg +seed=8",
      "+test=reset_both +seed=9",
      "+test=bist_entry +seed=10",
      "+test=bist_full +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mrc_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/yasso_mrc.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
