# asb_slice layout settings, by stage of the flow

SLICE_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = asb_slice
export DESIGN_NICKNAME = asb_slice

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/asb_pkg.sv \
  $(PROJECT_ROOT)/rtl/asb_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/asb_rf_128x64.sv \
  $(PROJECT_ROOT)/rtl/asb_sram_sp128x64.sv \
  $(PROJECT_ROOT)/rtl/asb_accum.sv \
  $(PROJECT_ROOT)/rtl/asb_integ.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/asb_slice_*.sv)) \
  $(PROJECT_ROOT)/rtl/asb_slice.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/asb_slice.sdc

# Libraries
# LVT comes first, so the flops are LVT, and SLVT and RVT serve the repairs.
# Both corners carry the macros' typical views, the only ones the kit has.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_MASTERS = fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repairs of every stage
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/dont_use.tcl
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/dont_use.tcl
export PRE_RESIZE_TCL = $(SLICE_FLOW)/dont_use.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/dont_use.tcl

# Floorplan
# The outline gives 52% utilization (cells, taps and macros over the core) at
# the cell area of the routed slice, in the 5:4 die of the plan. It is 1,376
# sites by 687 rows, so that its width is also a whole number of M5 tracks and
# a mirrored copy stays on the top level's tracks.
export DIE_AREA = 0 0 74.304 185.49
export CORE_AREA = 0 0 74.304 185.49
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Pins and routing layers
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
# About 680 pins share the 56 um of the south edge between the register files,
# so they may stand on neighbouring M5 tracks.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.55

# Clock tree
# LVT buffers from the south-edge clock pin, with wires estimated on M5 where
# the tree is routed. The macros join the register tree after it is built.
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/wire_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_prepare.tcl

# Repair after the tree, once the port budgets count from its mean arrival
# The hold margin of 10 ps covers the flow's own extraction, whose wires read
# about 10% more capacitance than sign-off's and make hold look a few ps
# better. Flat timing finds the slice's paths as in the slice alone (plan,
# Flat against slice timing).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global routing ends by buffering again any input port whose buffer a
# repair took out.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/port_buffers.tcl

# Repair after routing
# The last timing misses are repaired on the extracted, routed design.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl
# The flow passes its own hold margin and extraction rules to earlier stages
# only, so the routed repair takes them under names of its own.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Finishing
# The kit's memories have no layout, so the stream leaves them empty.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_report.tcl

# Abstract for asb_top
export ABSTRACT_TCL = $(SLICE_FLOW)/abstract.tcl
