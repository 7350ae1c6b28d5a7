# asb_top, Rev B: the top level after the ECO, with the moved migration bus
# the locked limits, the feed points of the bump map, and what both revisions share
include = ["signoff/asb_top.limits.toml", "signoff/asb_top.bumps.toml", "signoff/asb_top.common.toml",
           "signoff/asb_top_revb.frozen.toml"]
name = "asb_top_revb"
design = "designs/asb_top_revb.json"
patience = 4

# views of the slice: the routed ones, or in CI those of the placed slice; its
# stream and its own sign-off run
[vars]
slice_views = "build/asb_slice/abstract"
slice_gds = "build/asb_slice/results/asap7/asb_slice/base/6_final.gds"
slice_report = "build/signoff/asb_slice/report.json"

# the patched RTL's synthesis, and the ECO's final layout
[files]
synth = "build/asb_top_revb/results/asap7/asb_top/base/1_2_yosys.v"
def = "build/asb_top_revb/results/asap7/asb_top/base/6_final.def"
gds = "build/asb_top_revb/results/asap7/asb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asb_top_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_top_revb.sdc"]

# Rev B port budgets, as shares of the core clock's period
# The locked limits come first and the first entry that matches a port binds,
# so these two entries never apply and the command holds Rev B to Rev A's 40%.
# Rev B's SDC sets 52% and 50%, which the port budget check of make
# revb-checks holds it to.
[[timing.port]]
name = ["frc*"]
modes = ["func"]
input_pct = [0, 52]
output_pct = [0, 52]

[[timing.port]]
name = ["pos_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Rev A's runs that the output stage does not reach run as a second bench of
# the same testbench, since a bench takes twelve runs at most
[[extra_bench]]
top = "asb_tb"
files = ["build/revb/src/tb/asb_model_pkg.sv", "build/revb/src/tb/asb_tb_clocks.sv", "build/revb/src/tb/asb_tb_ahb_master.sv", "build/revb/src/tb/asb_tb_frc_driver.sv", "build/revb/src/tb/asb_tb_mig_in_driver.sv", "build/revb/src/tb/asb_tb_mig_out_sink.sv", "build/revb/src/tb/asb_tb_pos_sink.sv", "build/revb/src/tb/asb_tb_scoreboard.sv", "build/revb/src/tb/asb_tb_step_driver.sv", "build/revb/src/tb/asb_tb.sv"]
plusargs = ["+test=next_step", "+test=registers", "+test=flits", "+test=random +seed=2", "+test=test_mode"]
