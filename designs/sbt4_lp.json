{
  "top": "sbt_top",
  "files": [
    "build/sbt4_lp/source/rtl/sbt_sync.sv",
    "build/sbt4_lp/source/rtl/sbt_reset_sync.sv",
    "build/sbt4_lp/source/rtl/sbt_clock_gate.sv",
    "build/sbt4_lp/source/rtl/sbt_sram_512x64.sv",
    "build/sbt4_lp/source/rtl/sbt_cdc.sv",
    "build/sbt4_lp/source/rtl/sbt_apb.sv",
    "build/sbt4_lp/source/rtl/sbt_sample_in.sv",
    "build/sbt4_lp/source/rtl/sbt_quarter_sine.sv",
    "build/sbt4_lp/source/rtl/sbt_mixer.sv",
    "build/sbt4_lp/source/rtl/sbt_nco.sv",
    "build/sbt4_lp/source/rtl/sbt_integrator.sv",
    "build/sbt4_lp/source/rtl/sbt_costas.sv",
    "build/sbt4_lp/source/rtl/sbt_combiner.sv",
    "build/sbt4_lp/source/rtl/sbt_channel.sv",
    "build/sbt4_lp/source/rtl/sbt_history.sv",
    "build/sbt4_lp/source/rtl/sbt_voter.sv",
    "build/sbt4_lp/source/rtl/sbt_records.sv",
    "build/sbt4_lp/source/rtl/sbt_top.sv"
  ],
  "inc": [],
  "defines": ["SBT_CHANNELS=4"],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "sbt_tb", "files": ["build/sbt4_lp/source/model/sbt_model.sv", "build/sbt4_lp/source/tb/sbt_tb.sv"], "inc": [], "data": [], "seconds": 21,
            "plusargs": ["+test=workload", "+test=predict", "+test=phase", "+test=vote", "+test=stall", "+test=gaps",
                         "+test=enable", "+test=core_reset", "+test=apb_reset", "+test=short_reset",
                         "+test=registers", "+test=history"]},
  "spec": "doc/plan.rst",
  "model": "build/sbt4_lp/source/model/sbt_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sbt.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
