# ASB build: bench, protocol models, layout of both levels, sign-off

LEVELS := asb_slice asb_top
SIGNOFF ?= signoff

include tools/flow.mk
$(eval $(call flow_rules,asb_slice))
$(eval $(call flow_rules,asb_top,core_clk fab_clk,core_rst_n=0 fab_rst_n=0))
include model/Makefile.inc

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan function layout signoff

help:
	@echo "make ci        checks of every landing (function, slice flow to placement, equivalence, early sign-off)"
	@echo "make model     protocol models (outside CI)"
	@echo "make layout    both levels through placement"
	@echo "make signoff   every level from a clean checkout, then sign-off"

# Checks of every landing
ci: ci-function ci-flow ci-early ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/asb_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/asb_top.toml --only lock,design,bench

ci-flow: global-place-asb_slice
	$(MAKE) --no-print-directory place-checks-asb_slice equiv-asb_slice EQUIV_STAGE=3_3_place_gp

ci-early: ci-flow synth-asb_top
	$(MAKE) --no-print-directory def-asb_slice LAYOUT_STAGE=3_3_place_gp
	$(SIGNOFF) run signoff/asb_slice.toml --early build/asb_slice/results/asap7/asb_slice/base/3_3_place_gp.def
	$(SIGNOFF) run signoff/asb_top.toml --early build/asb_top/results/asap7/asb_top/base/1_2_yosys.v

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --level asb_slice --stage 3_3_place_gp

# Both levels through placement
layout: place-asb_slice image-asb_slice place-asb_top image-asb_top

function:
	$(SIGNOFF) run signoff/asb_slice.toml --only function
	$(SIGNOFF) run signoff/asb_top.toml --only function
