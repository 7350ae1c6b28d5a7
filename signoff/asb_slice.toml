# asb_slice, the atom slice partition, hardened once and placed four times
include = "signoff/asb_slice.limits.toml"
design = "designs/asb_slice.json"

[files]
synth = "build/asb_slice/results/asap7/asb_slice/base/1_2_yosys.v"
def = "build/asb_slice/results/asap7/asb_slice/base/6_final.def"
gds = "build/asb_slice/results/asap7/asb_slice/base/6_final.gds"

# behavioural models of the kit's memories, which ship none
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Every slice port is registered on both sides of the boundary, with the top's
# register up to a spine away, so each side gets half of the period.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/asb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[power]
workload = "test=workload"
