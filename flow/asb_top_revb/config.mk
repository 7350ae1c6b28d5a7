# asb_top Rev B: Rev A's routed top with the moved migration bus, by ECO

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../asb_top/config.mk
ASB_REVB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ASB_ROOT

# Sources and constraints
# The patched copy of the RTL, with Rev B's port budgets read after Rev A's
ASB_REVB_SRC ?= $(ASB_ROOT)/build/revb/src
export VERILOG_FILES = $(ASB_REVB_SRC)/rtl/asb_pkg.sv \
  $(filter-out $(ASB_REVB_SRC)/rtl/asb_pkg.sv,$(sort $(wildcard $(ASB_REVB_SRC)/rtl/*.sv)))
export SDC_FILE = $(ASB_ROOT)/constraints/asb_top_revb.sdc
export TREE_SDC_FILE = $(SDC_FILE)

# The ECO
# It starts from Rev A's final database. The output stage is synthesized
# alone, and its cells join the top under the stage's name.
export ECO_START = $(ASB_ROOT)/build/asb_top/results/asap7/asb_top/base
export ECO_STAGE_NETLIST = $(ASB_ROOT)/build/asb_top_revb/stage/asb_mig_stage.v
export ECO_PIN_ORDER = $(ASB_ROOT)/eco/asb_top_revb_pins.tsv

# Pins: the output group ends 4 um west of the input staging macro, above the
# output stage, and the input group ends 4 um west of the output group.
export ECO_PINS_EAST = 136.8
export ECO_PIN_GROUP_GAP = 4

# Places, in um (west south east north): the output stage beside the clock
# leaves of the north spine, under its pins, and the input register beside
# the input staging's write pins, as near its frozen clock leaves in the east
# as the macro allows
export ECO_OUTPUT_STAGE_AREA = 90 228 138 277
export ECO_INPUT_REGISTER_AREA = 112 228 139 277

# Share of each row of the output stage that its bits take
export ECO_STAGE_ROW_USE = 0.6

# Clock leaves of the output stage: the ungated leaves of the north spine west
# of the staging macros and just east of them, whose arrival at the fast
# corner lies within 20 ps of the mean. A BUFx8 leaf keeps its slew under
# 60 ps at the typical corner with about 26 more flops close by.
export ECO_LEAF_AREAS = 85 228 140 278 205 228 236 278
export ECO_LEAF_NEW_SINKS = 26

# The core chain that takes the output stage
export ECO_OUTPUT_STAGE_CHAIN = 8

# The mask of mig_out_valid, which the port reset forces low, with its
# buffer, goes anywhere between the new pins and the staging macros.
export ECO_PORT_CHAIN_AREA = 20 228 139 277
