# Synthesis, layout and equivalence rules of each hardened level

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
FLOW_THREADS ?= 8
FLOW_TOOLS := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))

# The flow's own make, with laypnr as its OpenROAD and our steps added.
# Synthesis runs here, not in the flow's Yosys step, so every layout stage is
# asked for by name and the Yosys rules never run.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_TOOLS)/flow_steps.mk \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) TOOLS_DIR=$(FLOW_TOOLS)

# A level's layout is redone when the content of one of its inputs changed
# since its last finished run: the sources, constraints, layout scripts and
# settings, the macros' models, these rules, and for a top the views and
# stream of its blocks (LAYOUT_BLOCK_FILES). The digest of a finished run
# stands in build/LEVEL/inputs.sha256.
layout_inputs = $(sort $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))') \
  $(wildcard macros/*.sv constraints/$(1).sdc flow/$(1)/* flow/asb_slice/* flow/common/*) \
  $(FLOW_TOOLS)/flow.mk $(FLOW_TOOLS)/flow_steps.mk $(FLOW_TOOLS)/synth.tcl $(FLOW_TOOLS)/synth_dont_use.tcl \
  $(LAYOUT_BLOCK_FILES_$(1)))

# flow_rules(level, clocks, resets) gives the rules of one level, with its
# clocks and its resets at their active value for the equivalence check, as in
# $(eval $(call flow_rules,asb_slice,core_clk,rst_n=0)); without them the check
# takes core_clk and rst_n. The level's settings stand in flow/LEVEL/config.mk,
# and its results go to build/LEVEL/. EQUIV_STAGE names the stage whose netlist
# is checked and LAYOUT_STAGE the stage of def- and image- (both 3_place).
# After placement come cts-, global-route-, route- and final- (which also
# streams the GDS), and abstract- writes the views of a hardened level.
# layout- runs final- only when the level's inputs changed. resume-cts-,
# resume-global-route-, resume-route- and resume-final- run one stage alone
# from the database that the stage before it saved. Each
# stage saves its database, and the flow's own make goes on from any of them
# by the do- name of the next.
define flow_rules
.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) def-$(1) image-$(1) place-checks-$(1) equiv-$(1)
.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1) abstract-$(1) layout-$(1)
.PHONY: resume-cts-$(1) resume-global-route-$(1) resume-route-$(1) resume-final-$(1)

synth-$(1):
	$$(call flow_make,$(1)) do-gatesyn

floorplan-$(1): synth-$(1)
	$$(call flow_make,$(1)) do-1_synth do-floorplan

global-place-$(1): floorplan-$(1)
	$$(call flow_make,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-$(1): global-place-$(1)
	$$(call flow_make,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts-$(1): place-$(1)
	$$(call flow_make,$(1)) do-4_1_cts do-4_cts

global-route-$(1): cts-$(1)
	$$(call flow_make,$(1)) do-5_1_grt

route-$(1): global-route-$(1)
	$$(call flow_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-$(1): route-$(1)
	$$(call flow_make,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

resume-cts-$(1):
	$$(call flow_make,$(1)) do-4_1_cts do-4_cts

resume-global-route-$(1):
	$$(call flow_make,$(1)) do-5_1_grt

resume-route-$(1):
	$$(call flow_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

resume-final-$(1):
	$$(call flow_make,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

abstract-$(1):
	$$(call flow_make,$(1)) do-abstract

layout-$(1):
	@digest=$$$$(sha256sum $$(call layout_inputs,$(1)) | sha256sum | cut -c1-64); \
	stamp=build/$(1)/inputs.sha256; \
	if [ -f build/$(1)/results/asap7/$(1)/base/6_final.gds ] && [ "$$$$(cat $$$$stamp 2>/dev/null)" = "$$$$digest" ]; then \
	  echo "$(1): inputs unchanged since its last finished layout, which is kept"; \
	else \
	  rm -f $$$$stamp && $$(MAKE) --no-print-directory final-$(1) && echo $$$$digest > $$$$stamp; \
	fi

def-$(1):
	$$(call flow_make,$(1)) do-layout-def

image-$(1):
	$$(call flow_make,$(1)) do-layout-image

place-checks-$(1):
	$$(call flow_make,$(1)) do-place-checks PLACE_CHECKS_SCRIPT=$(abspath scripts/place_checks.tcl)

equiv-$(1):
	$$(call flow_make,$(1)) do-eqcheck $(if $(2),EQUIV_CLOCKS="$(2)") $(if $(3),EQUIV_RESETS="$(3)")

.PHONY: slack-list-$(1)
slack-list-$(1):
	$$(call flow_make,$(1)) do-slack-list SLACK_SCRIPT=$(abspath scripts/slack_list.tcl) \
	  SLACK_OUT=$$(abspath $$(SLACK_OUT))
endef

# ECO levels
# eco_rules(level, modules) gives the rules of a level that an ECO makes from
# another level's final database: stage-LEVEL synthesizes each added module
# alone (MODULE/NAME=VALUE/..., from ASB_STAGE_RTL_LEVEL/MODULE.sv with
# constraints/MODULE.sdc), synth-LEVEL the whole patched level for the
# equivalence check, eco-LEVEL runs the ECO and the flow's last steps, and
# layout-LEVEL does both only when the content of their inputs changed
# (ECO_INPUTS_LEVEL, the start database among them).
define eco_rules
.PHONY: synth-$(1) stage-$(1) eco-$(1) layout-$(1) def-$(1) image-$(1)

synth-$(1):
	$$(call flow_make,$(1)) do-gatesyn

stage-$(1):
	$$(foreach stage,$(2),$$(call flow_make,$(1)) do-stage-synth \
	  STAGE_TOP=$$(firstword $$(subst /, ,$$(stage))) \
	  STAGE_PARAMETERS="$$(wordlist 2,9,$$(subst /, ,$$(stage)))" \
	  STAGE_FILE=$$(ASB_STAGE_RTL_$(1))/$$(firstword $$(subst /, ,$$(stage))).sv \
	  STAGE_SDC=$$(abspath constraints/$$(firstword $$(subst /, ,$$(stage))).sdc) &&) true

eco-$(1): stage-$(1)
	$$(call flow_make,$(1)) do-eco ECO_TCL=$(abspath flow/$(1)/eco.tcl)
	$$(call flow_make,$(1)) do-6_final.sdc do-6_report do-gds

layout-$(1):
	@digest=$$$$(sha256sum $$(sort $$(ECO_INPUTS_$(1))) $(FLOW_TOOLS)/flow.mk $(FLOW_TOOLS)/flow_steps.mk \
	  $(FLOW_TOOLS)/stage_synth.tcl $(FLOW_TOOLS)/synth_dont_use.tcl | sha256sum | cut -c1-64); \
	stamp=build/$(1)/inputs.sha256; \
	if [ -f build/$(1)/results/asap7/asb_top/base/6_final.gds ] && [ "$$$$(cat $$$$stamp 2>/dev/null)" = "$$$$digest" ]; then \
	  echo "$(1): inputs unchanged since its last finished ECO, which is kept"; \
	else \
	  rm -f $$$$stamp && $$(MAKE) --no-print-directory eco-$(1) && echo $$$$digest > $$$$stamp; \
	fi

def-$(1):
	$$(call flow_make,$(1)) do-layout-def

image-$(1):
	$$(call flow_make,$(1)) do-layout-image
endef
