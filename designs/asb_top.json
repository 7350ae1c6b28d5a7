{
  "top": "asb_top",
  "files": [
    "rtl/asb_pkg.sv",
    "rtl/asb_clock_gate.sv",
    "rtl/asb_sync2.sv",
    "rtl/asb_reset_sync.sv",
    "rtl/asb_sram_sp64x256.sv",
    "rtl/asb_top_register.sv",
    "rtl/asb_top_arbiter.sv",
    "rtl/asb_frc_voq.sv",
    "rtl/asb_frc_xbar.sv",
    "rtl/asb_pos_merge.sv",
    "rtl/asb_step_sched.sv",
    "rtl/asb_ahb_slave.sv",
    "rtl/asb_regs.sv",
    "rtl/asb_mig.sv",
    "rtl/asb_sram_sp128x64.sv",
    "rtl/asb_rf_128x64.sv",
    "rtl/asb_accum.sv",
    "rtl/asb_slice_ingress.sv",
    "rtl/asb_slice_integ_lane.sv",
    "rtl/asb_integ.sv",
    "rtl/asb_slice_export.sv",
    "rtl/asb_slice.sv",
    "rtl/asb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/asb_model_pkg.sv",
      "tb/asb_tb_clocks.sv",
      "tb/asb_tb_ahb_master.sv",
      "tb/asb_tb_frc_driver.sv",
      "tb/asb_tb_mig_in_driver.sv",
      "tb/asb_tb_mig_out_sink.sv",
      "tb/asb_tb_pos_sink.sv",
      "tb/asb_tb_scoreboard.sv",
      "tb/asb_tb_step_driver.sv",
      "tb/asb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fab,reset_fab_write,reset_core_read,reset_fab_after_core,reset_core_short",
      "+test=next_step",
      "+test=migration,markers",
      "+test=overflow",
      "+test=credits",
      "+test=registers",
      "+test=flits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/asb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "asb_slice",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/asb_top/config.mk",
    "sdc": [
      "constraints/asb_top.sdc"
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
