{
  "top": "asb_top",
  "files": [
    "build/revb/src/rtl/asb_pkg.sv",
    "build/revb/src/rtl/asb_clock_gate.sv",
    "build/revb/src/rtl/asb_sync2.sv",
    "build/revb/src/rtl/asb_reset_sync.sv",
    "build/revb/src/rtl/asb_sram_sp64x256.sv",
    "build/revb/src/rtl/asb_top_register.sv",
    "build/revb/src/rtl/asb_top_arbiter.sv",
    "build/revb/src/rtl/asb_frc_voq.sv",
    "build/revb/src/rtl/asb_frc_xbar.sv",
    "build/revb/src/rtl/asb_pos_merge.sv",
    "build/revb/src/rtl/asb_step_sched.sv",
    "build/revb/src/rtl/asb_ahb_slave.sv",
    "build/revb/src/rtl/asb_regs.sv",
    "build/revb/src/rtl/asb_mig_stage.sv",
    "build/revb/src/rtl/asb_mig_in_register.sv",
    "build/revb/src/rtl/asb_mig.sv",
    "build/revb/src/rtl/asb_sram_sp128x64.sv",
    "build/revb/src/rtl/asb_rf_128x64.sv",
    "build/revb/src/rtl/asb_accum.sv",
    "build/revb/src/rtl/asb_slice_ingress.sv",
    "build/revb/src/rtl/asb_slice_integ_lane.sv",
    "build/revb/src/rtl/asb_integ.sv",
    "build/revb/src/rtl/asb_slice_export.sv",
    "build/revb/src/rtl/asb_slice.sv",
    "build/revb/src/rtl/asb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asb_tb",
    "files": [
      "build/revb/src/tb/asb_model_pkg.sv",
      "build/revb/src/tb/asb_tb_clocks.sv",
      "build/revb/src/tb/asb_tb_ahb_master.sv",
      "build/revb/src/tb/asb_tb_frc_driver.sv",
      "build/revb/src/tb/asb_tb_mig_in_driver.sv",
      "build/revb/src/tb/asb_tb_mig_out_sink.sv",
      "build/revb/src/tb/asb_tb_pos_sink.sv",
      "build/revb/src/tb/asb_tb_scoreboard.sv",
      "build/revb/src/tb/asb_tb_step_driver.sv",
      "build/revb/src/tb/asb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fab,reset_fab_write,reset_core_read,reset_fab_after_core,reset_core_short",
      "+test=migration,markers",
      "+test=overflow",
      "+test=credits +mig_out_extra=2",
      "+test=random +seed=1",
      "+test=mig_ready_inner",
      "+test=mig_out_backpressure",
      "+test=mig_credits_zero",
      "+test=mig_reset_core",
      "+test=mig_reset_fab"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revb/src/tb/asb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "asb_slice",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/asb_top_1125/config.mk",
    "sdc": [
      "constraints/asb_top_1125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
