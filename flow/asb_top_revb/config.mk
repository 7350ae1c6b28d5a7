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
# It starts from Rev A's final database. The output stage and the new input
# register are synthesized alone, and their cells join the top under their
# instances' names.
export ECO_START = $(ASB_ROOT)/build/asb_top/results/asap7/asb_top/base
export ECO_STAGE_DIR = $(ASB_ROOT)/build/asb_top_revb/stage
export ECO_STAGES = u_mig_out_stage asb_mig_stage.v u_mig.u_in_held asb_mig_in_register.v
export ECO_PIN_ORDER = $(ASB_ROOT)/eco/asb_top_revb_pins.tsv

# Pins: the output group ends 4 um west of the input staging macro, above the
# output stage, and the input group ends 4 um west of the output group.
export ECO_PINS_EAST = 136.8
export ECO_PIN_GROUP_GAP = 4

# Places, in um (west south east north): the output stage beside the clock
# leaves of the north spine, under its pins, and the input register beside
# the input staging's write pins
export ECO_OUTPUT_STAGE_AREA = 90 228 138 277
export ECO_INPUT_REGISTER_AREA = 112 228 139 277

# Share of each row of a bit's cells around its leaf
export ECO_STAGE_ROW_USE = 0.6

# Clock leaves of the new flops: the ungated leaves of the north spine west
# of the staging macros and east of them, whose arrival at the typical corner
# lies within 40 ps of the mean. At the typical corner a BUFx4 leaf gave 45 to
# 52 ps of slew with 31 to 34 registers close by (limit 60 ps) and a BUFx8
# leaf 35 ps with 35, so a leaf takes registers up to these counts.
export ECO_LEAF_AREAS = 85 228 140 278 205 228 280 278
export ECO_LEAF_MAX_SINKS = BUFx4 35 BUFx8 66
# A BUFx4 leaf at the input staging macro's west face (x 140.8) ran its wires
# on M2 and M3 (43 um, 9.1 fF against 3 to 6.5 fF on the leaves beside it),
# and with 35 registers its slew read 67 ps at the typical corner in
# sign-off. East of the output staging macro (x 207.3) three BUFx4 leaves
# read 58.2 to 60.3 ps with 35 each. A BUFx8 leaf at the face takes no more
# than a BUFx4 there, since with 66 its bits would stand in 31 rows up to the
# migration pins. Leaves are capped by place, because each new Rev A tree
# numbers them afresh.
export ECO_LEAF_SINK_LIMITS = BUFx4 136 228 141 278 24 BUFx8 136 228 141 278 35 \
  BUFx4 205 228 280 278 30
# The input register takes the leaves west of the staging macro's face,
# where five leaves of this tree stand (x 136 to 137) among the cells that
# Rev A placed there.
export ECO_INPUT_LEAF_AREA = 100 228 135 278

# Delay cell on each input and write pin of the input register, for hold
export ECO_HOLD_CELL = HB4xp67_ASAP7_75t_R

# Paths under this slack in ps after routing lose buffers that drive only
# another buffer
export ECO_CHAIN_SLACK = 6

# The core chain that takes the output stage
export ECO_OUTPUT_STAGE_CHAIN = 8

# The mask of mig_out_valid, which the port reset forces low, with its
# buffer, goes anywhere between the new pins and the staging macros.
export ECO_PORT_CHAIN_AREA = 20 228 139 277
