{
  "top": "sbt_top",
  "files": [
    "rtl/sbt_sync.sv",
    "rtl/sbt_reset_sync.sv",
    "rtl/sbt_clock_gate.sv",
    "rtl/sbt_sram_512x64.sv",
    "rtl/sbt_cdc.sv",
    "rtl/sbt_apb.sv",
    "rtl/sbt_sample_in.sv",
    "rtl/sbt_quarter_sine.sv",
    "rtl/sbt_mixer.sv",
    "rtl/sbt_nco.sv",
    "rtl/sbt_integrator.sv",
    "rtl/sbt_costas.sv",
    "rtl/sbt_combiner.sv",
    "rtl/sbt_channel.sv",
    "rtl/sbt_history.sv",
    "rtl/sbt_voter.sv",
    "rtl/sbt_records.sv",
    "rtl/sbt_top.sv"
  ],
  "inc": [],
  "defines": ["SBT_CHANNELS=4"],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "sbt_tb", "files": ["model/sbt_model.sv", "tb/sbt_tb.sv"], "inc": [], "data": [], "seconds": 21,
            "plusargs": ["+test=workload", "+test=predict", "+test=phase", "+test=vote", "+test=stall", "+test=gaps",
                         "+test=enable", "+test=core_reset", "+test=apb_reset", "+test=short_reset",
                         "+test=registers", "+test=history"]},
  "spec": "doc/plan.rst",
  "model": "model/sbt_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sbt.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
