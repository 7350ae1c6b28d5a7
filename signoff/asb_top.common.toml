# asb_top in both revisions: the slice partition, the memories' models, scan,
# allowed unread inputs, crossings, the workload and coverage exclusions

[[macro]]
name = "asb_slice"
lef = "$slice_views/asb_slice.lef"
gds = "$slice_gds"
report = "$slice_report"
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

# Inputs that the top leaves unread by design
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
         "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
         "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
         "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
         "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]",
         "frc0_data[139]", "frc0_data[140]", "frc0_data[141]", "frc0_data[142]", "frc0_data[143]",
         "frc1_data[139]", "frc1_data[140]", "frc1_data[141]", "frc1_data[142]", "frc1_data[143]",
         "frc2_data[139]", "frc2_data[140]", "frc2_data[141]", "frc2_data[142]", "frc2_data[143]"]
reason = "the register map decodes 12 address bits and the fabric selects the block by the rest; bursts, protection and the difference between NONSEQ and SEQ change nothing for a slave that takes every word alone; flit bits 143:139 are reserved and ignored"

# Clock-domain crossings of the register block and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.request"]
reason = "the AHB-Lite request crosses as a toggle through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
stages = 3
reason = "the core's acknowledge crosses as a toggle through three flops, one more than the slave's synchronizer of the core reset, so that an acknowledge during a core reset is never seen before that reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.u_core_release.stage2"]
reason = "the slave's copy of the core reset crosses back through a two-flop synchronizer and opens the core side to accesses only while it is high, and only once it has been seen low after the core side's own reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.u_request.q"]
reason = "address, write flag and write data of a request are loaded by the fabric side two cycles before the toggle and held until the acknowledge returns, never under a reset, and the core loads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_response.q"]
reason = "the read data is held by the core from its acknowledge until the next read, through a core reset too, and the fabric side loads it only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers in each clock domain that they reach"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan inputs pass to the slices' chains, which only the scan enable opens; they are static in the functional mode"

[power]
workload = "test=workload"

# Coverage exclusions
[[coverage.exclude]]
module = "asb_step_sched"
text = ["default: state_next = INIT"]
reason = "the scheduler's state register holds one of its six named states from reset on, so the default arm, which serves the two unused codes, is never taken"
