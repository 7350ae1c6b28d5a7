# asb_slice of the 1.125 GHz speed grade: the released slice's flow at 888 ps,
# from Rev B's sources, with what differs set after it

SLICE_1125_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SLICE_1125_FLOW)/../asb_slice/config.mk

# Results stand under the grade's own name.
export DESIGN_NICKNAME = asb_slice_1125

# Sources and constraints
# The slice's sources of Rev B's patched copy, which the patch leaves as
# released
ASB_REVB_SRC ?= $(PROJECT_ROOT)/build/revb/src
export VERILOG_FILES := $(subst $(PROJECT_ROOT)/rtl/,$(ASB_REVB_SRC)/rtl/,$(VERILOG_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/asb_slice_1125.sdc
# The grade's constraints read the released ones from here, since the flow
# reads a copy of them from its results.
export ASB_CONSTRAINTS = $(PROJECT_ROOT)/constraints
