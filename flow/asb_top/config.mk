# asb_top on ASAP7: four asb_slice partitions between two spines

export DESIGN_NAME = asb_top
export DESIGN_NICKNAME = asb_top
export PLATFORM = asap7

ASB_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ASB_ROOT := $(abspath $(ASB_TOP_FLOW)/../..)

# Sources and constraints
# The slice's RTL is read for its ports alone and stays a black box.
export VERILOG_FILES = $(ASB_ROOT)/rtl/asb_pkg.sv \
  $(filter-out $(ASB_ROOT)/rtl/asb_pkg.sv,$(sort $(wildcard $(ASB_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES = asb_slice
export SDC_FILE = $(ASB_ROOT)/constraints/asb_top.sdc

# Libraries
# Flops and clock buffers are LVT, the first flavour named. The slice comes in
# from its abstract with a view for each corner, and the staging macros have
# their typical view only.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ASB_SLICE_ABSTRACT ?= $(ASB_ROOT)/build/asb_slice/abstract
STAGING_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(ASB_SLICE_ABSTRACT)/asb_slice.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(ASB_SLICE_ABSTRACT)/asb_slice_slow.lib $(STAGING_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASB_SLICE_ABSTRACT)/asb_slice_slow.lib $(STAGING_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASB_SLICE_ABSTRACT)/asb_slice_fast.lib $(STAGING_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export ASB_CHANNEL = 10
export ASB_SOUTH_SPINE = 40
# The plan's north spine of 50 um left 2.3 um under the staging macros for
# the wires to slices 1 and 2, and the first global route overflowed there by
# 1,924 tracks. At 53 um the overflow fell to 178.
export ASB_NORTH_SPINE = 53
export ASB_EDGE = 4
export ASB_HALO = 2
export PRE_FLOORPLAN_TCL = $(ASB_TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(ASB_TOP_FLOW)/floorplan_end.tcl
export MACRO_PLACEMENT_TCL = $(ASB_TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = $(ASB_HALO)
export MACRO_ROWS_HALO_Y = $(ASB_HALO)
export MACRO_PLACE_HALO = $(ASB_HALO) $(ASB_HALO)
export TAPCELL_TCL = $(ASB_TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(ASB_TOP_FLOW)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(ASB_TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
# The port queues fill most of the south spine, and at the kit's density of
# 0.6 some of them spread over the slices into the north spine.
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(ASB_TOP_FLOW)/global_place.tcl
# The repairs of each stage keep the flops and clock gates LVT, as in the
# slice; the floorplan, global placement and tree hooks source the same list.
export PRE_RESIZE_TCL = $(ASB_ROOT)/flow/asb_slice/dont_use.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ASB_ROOT)/flow/asb_slice/dont_use.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(ASB_TOP_FLOW)/fastroute.tcl

# Scan chains
# The top's own flops are stitched by location after the first global
# placement, by clock domain. The slices' chains pass through in the RTL.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ASB_TOP_FLOW)/scan_stitch.tcl

# Clock tree
# LVT buffers, with wires estimated on M5 where the tree is routed. The tree
# balances the top's registers against the slices' insertion delay, which
# their views carry. The staging macros join the register tree after it is
# built.
export LAYER_PARASITICS_FILE = $(ASB_ROOT)/flow/asb_slice/wire_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 40
# Rev B's ECO hangs 771 new flops on the ungated leaves of the north spine,
# each leaf up to the count that keeps its slew under the limit. Uncapped, the
# tree gathered up to 18 registers a leaf and left room for only 456. At 8
# registers a leaf the tree of the mended register crossing left 26 leaves
# there with room for 714, and at 6 it leaves 29 with room for 802.
export CTS_CLUSTER_SIZE = 6
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(ASB_TOP_FLOW)/cts_prepare.tcl

# Repair after the tree, once the port budgets count from its mean arrival
# The hold margin of 10 ps is kept for timing flat across both levels.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ASB_ROOT)/flow/common/cts_repair.tcl
# From the tree on, the force and export ports are repaired to Rev B's
# budgets, which its ECO takes on this layout with few new cells. Only their
# setup bounds are tighter than Rev A's.
export TREE_SDC_FILE = $(ASB_ROOT)/constraints/asb_top_revb.sdc
export HOLD_SLACK_MARGIN = 10
# Input hold is repaired against the mean arrival over the slices' registers
# too, which the views hide.
export PORT_BUDGET_TCL = $(ASB_TOP_FLOW)/port_hold.tcl

# Global routing ends by buffering again any input port whose buffer a
# repair took out.
export POST_GLOBAL_ROUTE_TCL = $(ASB_ROOT)/flow/common/port_buffers.tcl

# Repair after routing
# The last timing misses are repaired on the extracted, routed design.
export POST_DETAIL_ROUTE_TCL = $(ASB_ROOT)/tools/routed_repair.tcl
# The flow passes its own hold margin and extraction rules to earlier stages
# only, so the routed repair takes them under names of its own.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Finishing
# The slice's own stream goes into the top's.
export ADDITIONAL_GDS = $(ASB_ROOT)/build/asb_slice/results/asap7/asb_slice/base/6_final.gds
export PRE_FINAL_REPORT_TCL = $(ASB_TOP_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(ASB_ROOT)/flow/asb_slice/final_report.tcl
