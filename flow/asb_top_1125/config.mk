# asb_top of the 1.125 GHz speed grade: the released top's flow at 888 ps,
# from Rev B's sources, with Rev B's pins from the first floorplan, and what
# differs set after it

TOP_1125_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_1125_FLOW)/../asb_top/config.mk
export ASB_TOP_FLOW
export DESIGN_NICKNAME = asb_top_1125
# No ECO hangs flops on the grade's leaves, so its tree takes no cap.
export CTS_CLUSTER_SIZE =
# Ports held at 0 by the flow's constraints whose nets are still repaired
# for slew after the tree
export STATIC_PORTS = test_mode

# Sources and constraints
# Rev B's patched copy of the RTL; the slice stays a black box.
ASB_REVB_SRC ?= $(ASB_ROOT)/build/revb/src
export VERILOG_FILES = $(ASB_REVB_SRC)/rtl/asb_pkg.sv \
  $(filter-out $(ASB_REVB_SRC)/rtl/asb_pkg.sv,$(sort $(wildcard $(ASB_REVB_SRC)/rtl/*.sv)))
export SDC_FILE = $(ASB_ROOT)/constraints/asb_top_1125.sdc
export TREE_SDC_FILE = $(SDC_FILE)
# The grade's constraints read the released ones from here, since the flow
# reads a copy of them from its results.
export ASB_CONSTRAINTS = $(ASB_ROOT)/constraints

# The grade's slice
export ASB_SLICE_ABSTRACT = $(ASB_ROOT)/build/asb_slice_1125/abstract
export ADDITIONAL_GDS = $(ASB_ROOT)/build/asb_slice_1125/results/asap7/asb_slice_1125/base/6_final.gds

# Pins
# Rev B's migration pins on the north edge from its pin table: the outputs
# end 4 um west of the input staging macro and the inputs 4 um west of them.
export PRE_IO_PLACEMENT_TCL = $(TOP_1125_FLOW)/pins.tcl
export ASB_MIG_PIN_TABLE = $(ASB_ROOT)/eco/asb_top_revb_pins.tsv
export ASB_MIG_PINS_EAST = 136.8
export ASB_MIG_GROUP_GAP = 4

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_1125_FLOW)/global_place.tcl
