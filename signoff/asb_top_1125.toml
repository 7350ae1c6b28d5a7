# asb_top of the 1.125 GHz speed grade: Rev B's function, pins and outside
# delays at 888 ps, laid out anew around four of the grade's slices
# the locked limits, the feed points of the bump map (the released die and grid,
# whose feed points make grade-checks compares), and what the top shares
# with the released revisions
include = ["signoff/asb_top_1125.limits.toml", "signoff/asb_top.bumps.toml", "signoff/asb_top.common.toml"]
design = "designs/asb_top_1125.json"
patience = 4

# views of the grade's slice: the routed ones, or in CI those of the placed
# slice; its stream and its own sign-off run
[vars]
slice_views = "build/asb_slice_1125/abstract"
slice_gds = "build/asb_slice_1125/results/asap7/asb_slice_1125/base/6_final.gds"
slice_report = "build/signoff/asb_slice_1125/report.json"

[files]
synth = "build/asb_top_1125/results/asap7/asb_top_1125/base/1_2_yosys.v"
def = "build/asb_top_1125/results/asap7/asb_top_1125/base/6_final.def"
gds = "build/asb_top_1125/results/asap7/asb_top_1125/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asb_top_1125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_top_1125.sdc"]

# Rev B's runs that its main bench has no room for, as a second bench of the
# same testbench
[[extra_bench]]
top = "asb_tb"
files = ["build/revb/src/tb/asb_model_pkg.sv", "build/revb/src/tb/asb_tb_clocks.sv", "build/revb/src/tb/asb_tb_ahb_master.sv", "build/revb/src/tb/asb_tb_frc_driver.sv", "build/revb/src/tb/asb_tb_mig_in_driver.sv", "build/revb/src/tb/asb_tb_mig_out_sink.sv", "build/revb/src/tb/asb_tb_pos_sink.sv", "build/revb/src/tb/asb_tb_scoreboard.sv", "build/revb/src/tb/asb_tb_step_driver.sv", "build/revb/src/tb/asb_tb.sv"]
plusargs = ["+test=next_step", "+test=registers", "+test=flits", "+test=random +seed=2", "+test=test_mode"]
