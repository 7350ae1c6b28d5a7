# ASB build: bench, protocol models, layout of both levels, sign-off

SIGNOFF ?= signoff
# Options of each whole sign-off run, such as --record or --release
SIGNOFF_FLAGS ?= -j 8
SLICE_RUN ?= of the slice
TOP_RUN ?= of the top
SLICE_RESULTS := build/asb_slice/results/asap7/asb_slice/base
TOP_RESULTS := build/asb_top/results/asap7/asb_top/base
CHECKS := build/checks
PLACED_VIEWS := build/asb_slice/abstract_placed

include tools/flow.mk
$(eval $(call flow_rules,asb_slice))
$(eval $(call flow_rules,asb_top,core_clk fab_clk,core_rst_n=0 fab_rst_n=0))
# Rev B: the ECO on Rev A's final top, with the output stage of the moved
# migration bus synthesized alone
REVB_RESULTS := build/asb_top_revb/results/asap7/asb_top/base
$(eval $(call eco_rules,asb_top_revb,asb_mig_stage,WIDTH=256))
ASB_STAGE_FILE_asb_top_revb = $(abspath build/revb/src/rtl/asb_mig_stage.sv)
ASB_STAGE_SDC_asb_top_revb = $(abspath constraints/asb_mig_stage.sdc)
ECO_INPUTS_asb_top_revb = $(wildcard flow/asb_top_revb/* constraints/*.sdc eco/*) \
  $(wildcard build/revb/src/rtl/*.sv) $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
include tools/xcheck.mk
include model/Makefile.inc
include eco/eco.mk

.PHONY: help ci ci-function ci-layout layout signoff checks power-breakdown bumps excerpts pictures

help:
	@echo "make ci        checks of every landing"
	@echo "make layout    both levels to GDS, the slice's views first"
	@echo "make signoff   layout, then sign-off of both levels and the project's own checks"
	@echo "make layout-revb  Rev B by ECO on Rev A's final top"
	@echo "make checks    the project's own checks of the finished levels"
	@echo "make power-breakdown  power of both levels by group of cells, and the gated flops"
	@echo "make model     protocol models (outside CI; needs the Debian package rumur)"
	@echo "make revb-src  the Rev B sources with the ECO patches, in build/revb/src"

# Checks of every landing
ci: ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/asb_slice.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/asb_top.toml --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory revb-src
	$(SIGNOFF) run signoff/asb_top_revb.toml --only lock,design,bench
	$(MAKE) --no-print-directory revb-checks-fail
	$(MAKE) --no-print-directory xcheck-rtl

# The slice is placed and held to its targets at global placement; the top is
# synthesized against views of the placed slice for its early check.
ci-layout:
	$(MAKE) --no-print-directory place-asb_slice
	$(MAKE) --no-print-directory place-checks-asb_slice CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory equiv-asb_slice EQUIV_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory def-asb_slice LAYOUT_STAGE=3_3_place_gp
	python3 scripts/check_floorplan.py --level asb_slice --stage 3_3_place_gp
	$(SIGNOFF) run signoff/asb_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory abstract-asb_slice ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(abspath $(PLACED_VIEWS))
	$(MAKE) --no-print-directory synth-asb_top ASB_SLICE_ABSTRACT=$(abspath $(PLACED_VIEWS))
	$(SIGNOFF) run signoff/asb_top.toml -D slice_views=$(PLACED_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v

# Both levels to GDS: the slice with its views, then the top. A level whose
# inputs are unchanged since its last finished layout keeps it.
LAYOUT_BLOCK_FILES_asb_top = $(wildcard build/asb_slice/abstract/*) $(SLICE_RESULTS)/6_final.gds

layout:
	$(MAKE) --no-print-directory layout-asb_slice
	$(MAKE) --no-print-directory abstract-asb_slice image-asb_slice LAYOUT_STAGE=6_final
	$(MAKE) --no-print-directory layout-asb_top
	$(MAKE) --no-print-directory image-asb_top LAYOUT_STAGE=6_final

# Sign-off of both levels and the project's own checks, from a clean checkout
# Every level is judged and every check runs, and the target fails at the end
# if any of them failed.
signoff: layout layout-revb
	status=0; \
	$(SIGNOFF) run signoff/asb_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/asb_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/asb_top_revb.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks revb-checks power-breakdown excerpts || status=1; \
	exit $$status

# Rev B: the patched copy, its synthesis for the equivalence check, the ECO on
# Rev A's final top, its DEF and picture, and the [frozen] table of its
# sign-off written again from both layouts
.PHONY: layout-revb
layout-revb:
	$(MAKE) --no-print-directory revb-src
	$(MAKE) --no-print-directory synth-asb_top_revb
	$(MAKE) --no-print-directory layout-asb_top_revb
	$(MAKE) --no-print-directory def-asb_top_revb image-asb_top_revb LAYOUT_STAGE=6_final
	$(MAKE) --no-print-directory revb-frozen

# The project's own checks of the finished levels
# Flat checks read the parasitics that sign-off extracted from each level, so
# that they judge the same wires; the flow's own extraction read a slice path
# 7 ps slower. CORNER stands for SS or FF.
FLAT_DESIGN = FLAT_TOP=asb_top \
  FLAT_NETLISTS="$(TOP_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.v" \
  FLAT_SPEF=build/signoff/asb_top/parasitics/CORNER.spef \
  FLAT_BLOCK_SPEFS="asb_slice build/signoff/asb_slice/parasitics/CORNER.spef" \
  FLAT_MACROS="fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64" \
  FLAT_SDC=constraints/asb_top.sdc

checks: xcheck-rtl xcheck-netlist
	python3 scripts/scan_shift.py --top asb_slice --netlist $(SLICE_RESULTS)/6_final.v \
	  --model macros/fakeram7_128x64.sv --model macros/fakeregfile_128x64.sv \
	  --clock core_clk --hold rst_n=1 --out $(CHECKS)/scan_shift/asb_slice
	python3 scripts/scan_shift.py --top asb_top --netlist $(TOP_RESULTS)/6_final.v \
	  --netlist $(SLICE_RESULTS)/6_final.v --model macros/fakeram7_64x256.sv \
	  --model macros/fakeram7_128x64.sv --model macros/fakeregfile_128x64.sv \
	  --clock core_clk --clock fab_clk --hold core_rst_n=1 --hold fab_rst_n=1 \
	  --out $(CHECKS)/scan_shift/asb_top
	python3 scripts/vt_share.py $(SLICE_RESULTS)/6_final.def --out $(CHECKS)/vt_share/asb_slice.txt
	python3 scripts/vt_share.py $(TOP_RESULTS)/6_final.def --out $(CHECKS)/vt_share/asb_top.txt
	$(FLAT_DESIGN) scripts/flat_check.sh skew_flat $(CHECKS)/skew_flat
	$(FLAT_DESIGN) scripts/flat_check.sh flat_timing $(CHECKS)/flat_timing
	python3 scripts/cell_breakdown.py asb_slice=$(SLICE_RESULTS)/6_final.def \
	  asb_top=$(TOP_RESULTS)/6_final.def --out $(CHECKS)/cell_breakdown.txt
	python3 scripts/hold_cells.py $(SLICE_RESULTS)/6_final.v --out $(CHECKS)/hold_cells_asb_slice.txt
	python3 scripts/hold_cells.py $(TOP_RESULTS)/6_final.v --out $(CHECKS)/hold_cells_asb_top.txt

# Power of the finished levels by group of cells, on the activity of the last
# sign-off's workload, and the flops behind a clock gate
SLICE_ACTIVITY ?= build/signoff/asb_slice/activity/activity.tcl
TOP_ACTIVITY ?= build/signoff/asb_top/activity/activity.tcl
SLICE_VIEWS ?= build/asb_slice/abstract

power-breakdown:
	python3 scripts/power_breakdown.py --slice-results $(SLICE_RESULTS) --top-results $(TOP_RESULTS) \
	  --slice-activity $(SLICE_ACTIVITY) --top-activity $(TOP_ACTIVITY) \
	  --slice-lib $(SLICE_VIEWS)/asb_slice_typical.lib --out $(CHECKS)/power_breakdown

# Short excerpts of the last whole sign-off runs, for runs/excerpts
excerpts:
	python3 scripts/signoff_excerpt.py build/signoff/asb_slice/report.json --run "$(SLICE_RUN)" \
	  --out runs/excerpts/asb_slice.txt
	python3 scripts/signoff_excerpt.py build/signoff/asb_top/report.json --run "$(TOP_RUN)" \
	  --out runs/excerpts/asb_top.txt

# Feed points of the assumed bump map, for the top's IR analysis
bumps:
	python3 scripts/bump_sources.py $(TOP_RESULTS)/6_final.def --out signoff/asb_top.bumps.toml

# The committed pictures of doc/images, from the current layouts
pictures:
	$(MAKE) --no-print-directory image-asb_slice LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.25 \
	  IMAGE_FILE=$(abspath doc/images/asb_slice_routed.png)
	$(MAKE) --no-print-directory image-asb_top LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.5 \
	  IMAGE_FILE=$(abspath doc/images/asb_top_routed.png)
	python3 scripts/congestion_map.py build/asb_top/reports/asap7/asb_top/base/congestion.rpt \
	  $(TOP_RESULTS)/6_final.def --sizes asb_slice=74.304x185.49 fakeram7_64x256=33.25x46.8 \
	  --out doc/images/asb_top_congestion.png

# Checks of the Rev B ECO
include eco/checks.mk
