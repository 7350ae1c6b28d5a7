# The 1.125 GHz speed grade: Rev B's function laid out anew at 888 ps, at both
# levels, with its sign-off, its own checks, its part of CI and its views

G_SLICE := asb_slice_1125
G_TOP := asb_top_1125
G_SLICE_RESULTS := build/$(G_SLICE)/results/asap7/$(G_SLICE)/base
G_TOP_RESULTS := build/$(G_TOP)/results/asap7/$(G_TOP)/base
G_SLICE_VIEWS := build/$(G_SLICE)/abstract
G_PLACED_VIEWS := build/$(G_SLICE)/abstract_placed
G_CHECKS := build/checks/grade_1125
G_SIGNOFF := build/signoff
G_RUN ?= of the grade's slice
G_TOP_RUN ?= of the grade's top

.PHONY: layout-1125 signoff-1125 checks-1125 checks-1125-fail ci-1125 excerpts-1125 pictures-1125

# Both levels to GDS from Rev B's sources: the slice with its views, then the
# top. A level whose inputs are unchanged since its last finished layout
# keeps it.
layout-1125:
	$(MAKE) --no-print-directory revb-src
	$(MAKE) --no-print-directory layout-$(G_SLICE)
	$(MAKE) --no-print-directory abstract-$(G_SLICE) image-$(G_SLICE) LAYOUT_STAGE=6_final
	$(MAKE) --no-print-directory layout-$(G_TOP)
	$(MAKE) --no-print-directory image-$(G_TOP) LAYOUT_STAGE=6_final

# Sign-off of both levels of the grade, the slice first, since the top reads
# its finished run
signoff-1125: layout-1125
	status=0; \
	$(SIGNOFF) run signoff/$(G_SLICE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(G_TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The project's own checks of the finished grade. Every check runs, and the
# target fails at the end if any of them failed. Flat checks read the
# parasitics that sign-off extracted from each level.
G_FLAT_DESIGN = FLAT_TOP=asb_top \
  FLAT_NETLISTS="$(G_TOP_RESULTS)/6_final.v $(G_SLICE_RESULTS)/6_final.v" \
  FLAT_SPEF=$(G_SIGNOFF)/$(G_TOP)/parasitics/CORNER.spef \
  FLAT_BLOCK_SPEFS="asb_slice $(G_SIGNOFF)/$(G_SLICE)/parasitics/CORNER.spef" \
  FLAT_MACROS="fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64" \
  FLAT_SDC=constraints/$(G_TOP).sdc
G_MODELS = --model macros/fakeram7_64x256.sv --model macros/fakeram7_128x64.sv --model macros/fakeregfile_128x64.sv

checks-1125:
	mkdir -p $(G_CHECKS)
	status=0; \
	python3 scripts/check_floorplan.py --level $(G_SLICE) --stage 6_final > $(G_CHECKS)/floorplan_slice.txt 2>&1; \
	  s=$$?; cat $(G_CHECKS)/floorplan_slice.txt; [ $$s -eq 0 ] || status=1; \
	python3 scripts/check_floorplan.py --level $(G_TOP) --stage 6_final > $(G_CHECKS)/floorplan_top.txt 2>&1; \
	  s=$$?; cat $(G_CHECKS)/floorplan_top.txt; [ $$s -eq 0 ] || status=1; \
	python3 scripts/scan_shift.py --top asb_slice --netlist $(G_SLICE_RESULTS)/6_final.v \
	  --model macros/fakeram7_128x64.sv --model macros/fakeregfile_128x64.sv \
	  --clock core_clk --hold rst_n=1 --out $(G_CHECKS)/scan_shift/asb_slice || status=1; \
	python3 scripts/scan_shift.py --top asb_top --netlist $(G_TOP_RESULTS)/6_final.v \
	  --netlist $(G_SLICE_RESULTS)/6_final.v $(G_MODELS) \
	  --clock core_clk --clock fab_clk --hold core_rst_n=1 --hold fab_rst_n=1 \
	  --out $(G_CHECKS)/scan_shift/asb_top || status=1; \
	tools/xcheck.sh --netlist $(G_CHECKS)/xcheck $(G_TOP_RESULTS)/6_final.v $(G_SLICE_RESULTS)/6_final.v \
	  $(wildcard macros/*.sv) || status=1; \
	python3 scripts/vt_share.py $(G_SLICE_RESULTS)/6_final.def --out $(G_CHECKS)/vt_share/asb_slice.txt || status=1; \
	python3 scripts/vt_share.py $(G_TOP_RESULTS)/6_final.def --out $(G_CHECKS)/vt_share/asb_top.txt || status=1; \
	$(G_FLAT_DESIGN) scripts/flat_check.sh skew_flat $(G_CHECKS)/skew_flat || status=1; \
	$(G_FLAT_DESIGN) scripts/flat_check.sh flat_timing $(G_CHECKS)/flat_timing || status=1; \
	python3 scripts/pin_order_check.py $(G_TOP_RESULTS)/6_final.def --order eco/asb_top_revb_pins.tsv \
	  --out $(G_CHECKS)/pin_order.txt || status=1; \
	python3 scripts/cell_breakdown.py asb_slice=$(G_SLICE_RESULTS)/6_final.def \
	  asb_top=$(G_TOP_RESULTS)/6_final.def --out $(G_CHECKS)/cell_breakdown.txt || status=1; \
	python3 scripts/bump_sources.py $(G_TOP_RESULTS)/6_final.def --out $(G_CHECKS)/bumps.toml \
	  && cmp $(G_CHECKS)/bumps.toml signoff/asb_top.bumps.toml \
	  && echo "BUMPS PASS: the grade's grid gives the released feed points" \
	  || { echo "BUMPS FAIL: the grade's feed points differ from signoff/asb_top.bumps.toml"; status=1; }; \
	python3 scripts/power_breakdown.py --slice-results $(G_SLICE_RESULTS) --top-results $(G_TOP_RESULTS) \
	  --slice-activity $(G_SIGNOFF)/$(G_SLICE)/activity/activity.tcl \
	  --top-activity $(G_SIGNOFF)/$(G_TOP)/activity/activity.tcl \
	  --slice-lib $(G_SLICE_VIEWS)/asb_slice_typical.lib --out $(G_CHECKS)/power_breakdown || status=1; \
	exit $$status

# The grade's floorplan check holds the slice at most 55% at the released
# outline, and must fail above it: the bad case is the placed slice with a
# copy of one component in five, which puts it about 5 points above the
# placed slice and just over the ceiling.
checks-1125-fail:
	rm -rf $(G_CHECKS)/cases && mkdir -p $(G_CHECKS)/cases
	python3 scripts/def_copy_cells.py $(G_SLICE_RESULTS)/3_place.def --every 5 \
	  --out $(G_CHECKS)/cases/slice_full.def
	! python3 scripts/check_floorplan.py --level $(G_SLICE) --def $(G_CHECKS)/cases/slice_full.def \
	  > $(G_CHECKS)/cases/floorplan_full.txt
	cat $(G_CHECKS)/cases/floorplan_full.txt
	grep -q "^FAIL slice_utilization: 5[5-9]\.[0-9]% .*(at most 55 at the released outline)" \
	  $(G_CHECKS)/cases/floorplan_full.txt

# CI of the grade: its locked files and design, the slice placed and held to
# its floorplan, its early sign-off, and the top synthesized against the
# placed slice's views for its own early check
ci-1125:
	$(SIGNOFF) run signoff/$(G_SLICE).toml --out $(CI_LOGS)/signoff/function_$(G_SLICE) --only lock,design
	$(SIGNOFF) run signoff/$(G_TOP).toml --out $(CI_LOGS)/signoff/function_$(G_TOP) --only lock,design
	$(MAKE) --no-print-directory revb-src
	$(MAKE) --no-print-directory place-$(G_SLICE)
	$(MAKE) --no-print-directory def-$(G_SLICE) LAYOUT_STAGE=3_place
	python3 scripts/check_floorplan.py --level $(G_SLICE) --stage 3_place
	$(MAKE) --no-print-directory checks-1125-fail
	$(SIGNOFF) run signoff/$(G_SLICE).toml --out $(CI_LOGS)/signoff/early_$(G_SLICE) --early $(G_SLICE_RESULTS)/3_place.def
	$(MAKE) --no-print-directory abstract-$(G_SLICE) ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(abspath $(G_PLACED_VIEWS))
	$(MAKE) --no-print-directory synth-$(G_TOP) ASB_SLICE_ABSTRACT=$(abspath $(G_PLACED_VIEWS))
	$(SIGNOFF) run signoff/$(G_TOP).toml --out $(CI_LOGS)/signoff/early_$(G_TOP) -D slice_views=$(G_PLACED_VIEWS) --early $(G_TOP_RESULTS)/1_2_yosys.v

# Short excerpts of the grade's last whole sign-off runs, for runs/excerpts
excerpts-1125:
	python3 scripts/signoff_excerpt.py $(G_SIGNOFF)/$(G_SLICE)/report.json --run "$(G_RUN)" \
	  --out runs/excerpts/$(G_SLICE).txt
	python3 scripts/signoff_excerpt.py $(G_SIGNOFF)/$(G_TOP)/report.json --run "$(G_TOP_RUN)" \
	  --out runs/excerpts/$(G_TOP).txt

# The committed pictures of the grade, from its current layouts
pictures-1125:
	$(MAKE) --no-print-directory image-$(G_SLICE) LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.25 \
	  IMAGE_FILE=$(abspath doc/images/$(G_SLICE)_routed.png)
	$(MAKE) --no-print-directory image-$(G_TOP) LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.5 \
	  IMAGE_FILE=$(abspath doc/images/$(G_TOP)_routed.png)
