# asb_top, Rev A: the top level with its four slices
include = "signoff/asb_top.limits.toml"
design = "designs/asb_top.json"
patience = 4

# views of the slice: the routed ones, or in CI those of the placed slice
[vars]
slice_views = "build/asb_slice/abstract"

[files]
synth = "build/asb_top/results/asap7/asb_top/base/1_2_yosys.v"
def = "build/asb_top/results/asap7/asb_top/base/6_final.def"
gds = "build/asb_top/results/asap7/asb_top/base/6_final.gds"

# the slice partition, from its own run
[[macro]]
name = "asb_slice"
lef = "$slice_views/asb_slice.lef"
gds = "build/asb_slice/results/asap7/asb_slice/base/6_final.gds"
lib = { slow = "$slice_views/asb_slice_slow.lib", typical = "$slice_views/asb_slice_typical.lib", fast = "$slice_views/asb_slice_fast.lib" }

# behavioural models of the kit's memories, which ship none
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/asb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asb_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[power]
workload = "test=workload"
