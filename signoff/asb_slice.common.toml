# asb_slice at both speed grades: the memories' models, the port budgets of the
# slice boundary, unread inputs, scan and the workload

# behavioural models of the kit's memories, which ship none
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the top's staging memory, which the bench around the slice instantiates
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Every slice port is registered on both sides of the boundary, with the top's
# register up to a spine away, so each side gets half of the period.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Inputs that the slice leaves unread by design
[[allow]]
what = "unread_input"
names = ["lane_data[135]", "lane_data[136]", "lane_data[137]", "lane_data[138]",
         "lane_data[274]", "lane_data[275]", "lane_data[276]", "lane_data[277]",
         "lane_data[413]", "lane_data[414]", "lane_data[415]", "lane_data[416]",
         "mi_last", "test_mode"]
reason = "each lane's destination field is already decoded by the top into acc_sel, the slice counts the four insert beats itself and checks mi_last only in an assertion, and test_mode serves only the top's reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[power]
workload = "test=workload"
