# asb_top, Rev A: the top level with its four slices
# the locked limits, the feed points of the bump map that the plan assumes
# (written by make bumps from the final DEF), and what both revisions share
include = ["signoff/asb_top.limits.toml", "signoff/asb_top.bumps.toml", "signoff/asb_top.common.toml"]
design = "designs/asb_top.json"
patience = 4

# views of the slice: the routed ones, or in CI those of the placed slice; its
# stream and its own sign-off run
[vars]
slice_views = "build/asb_slice/abstract"
slice_gds = "build/asb_slice/results/asap7/asb_slice/base/6_final.gds"
slice_report = "build/signoff/asb_slice/report.json"

[files]
synth = "build/asb_top/results/asap7/asb_top/base/1_2_yosys.v"
def = "build/asb_top/results/asap7/asb_top/base/6_final.def"
gds = "build/asb_top/results/asap7/asb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_top.sdc"]
