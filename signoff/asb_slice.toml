# asb_slice, the atom slice partition, hardened once and placed four times
include = ["signoff/asb_slice.limits.toml", "signoff/asb_slice.common.toml"]
design = "designs/asb_slice.json"

[files]
synth = "build/asb_slice/results/asap7/asb_slice/base/1_2_yosys.v"
def = "build/asb_slice/results/asap7/asb_slice/base/6_final.def"
gds = "build/asb_slice/results/asap7/asb_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_slice.sdc"]
