# asb_slice of the 1.125 GHz speed grade, hardened once and placed four times
# in asb_top_1125
include = ["signoff/asb_slice_1125.limits.toml", "signoff/asb_slice.common.toml"]
design = "designs/asb_slice_1125.json"

[files]
synth = "build/asb_slice_1125/results/asap7/asb_slice_1125/base/1_2_yosys.v"
def = "build/asb_slice_1125/results/asap7/asb_slice_1125/base/6_final.def"
gds = "build/asb_slice_1125/results/asap7/asb_slice_1125/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asb_slice_1125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_slice_1125.sdc"]

# Rev B's runs beyond the twelve of the main bench, as a second bench of the
# same testbench
[[extra_bench]]
top = "asb_tb"
files = ["build/revb/src/rtl/asb_sync2.sv", "build/revb/src/rtl/asb_reset_sync.sv",
         "build/revb/src/rtl/asb_sram_sp64x256.sv", "build/revb/src/rtl/asb_top_register.sv",
         "build/revb/src/rtl/asb_top_arbiter.sv", "build/revb/src/rtl/asb_frc_voq.sv",
         "build/revb/src/rtl/asb_frc_xbar.sv", "build/revb/src/rtl/asb_pos_merge.sv",
         "build/revb/src/rtl/asb_step_sched.sv", "build/revb/src/rtl/asb_ahb_slave.sv",
         "build/revb/src/rtl/asb_regs.sv", "build/revb/src/rtl/asb_mig_stage.sv",
         "build/revb/src/rtl/asb_mig_in_register.sv", "build/revb/src/rtl/asb_mig.sv",
         "build/revb/src/rtl/asb_top.sv", "build/revb/src/tb/asb_model_pkg.sv",
         "build/revb/src/tb/asb_tb_clocks.sv", "build/revb/src/tb/asb_tb_ahb_master.sv",
         "build/revb/src/tb/asb_tb_frc_driver.sv", "build/revb/src/tb/asb_tb_mig_in_driver.sv",
         "build/revb/src/tb/asb_tb_mig_out_sink.sv", "build/revb/src/tb/asb_tb_pos_sink.sv",
         "build/revb/src/tb/asb_tb_scoreboard.sv", "build/revb/src/tb/asb_tb_step_driver.sv",
         "build/revb/src/tb/asb_tb.sv"]
plusargs = ["+test=next_step", "+test=registers", "+test=flits", "+test=random +seed=2", "+test=test_mode"]
