# ASB build: bench, protocol models, layout of both levels, sign-off

SIGNOFF ?= signoff
# Options of each whole sign-off run, such as --record or --release
SIGNOFF_FLAGS ?= -j 8
SLICE_RUN ?= of the slice
TOP_RUN ?= of the top
REVB_RUN ?= of Rev B's top
SLICE_RESULTS := build/asb_slice/results/asap7/asb_slice/base
TOP_RESULTS := build/asb_top/results/asap7/asb_top/base
CHECKS := build/checks
PLACED_VIEWS := build/asb_slice/abstract_placed

include tools/flow.mk
$(eval $(call flow_rules,asb_slice))
$(eval $(call flow_rules,asb_top,core_clk fab_clk,core_rst_n=0 fab_rst_n=0))
# The 1.125 GHz speed grade: both levels laid out anew from Rev B's sources
$(eval $(call flow_rules,asb_slice_1125))
$(eval $(call flow_rules,asb_top_1125,core_clk fab_clk,core_rst_n=0 fab_rst_n=0))
LAYOUT_BLOCK_FILES_asb_top_1125 = $(wildcard build/asb_slice_1125/abstract/*) \
  build/asb_slice_1125/results/asap7/asb_slice_1125/base/6_final.gds
# Rev B: the ECO on Rev A's final top, with the output stage of the moved
# migration bus synthesized alone
REVB_RESULTS := build/asb_top_revb/results/asap7/asb_top/base
$(eval $(call eco_rules,asb_top_revb,asb_mig_stage/WIDTH=256 asb_mig_in_register/WIDTH=256))
ASB_STAGE_RTL_asb_top_revb = $(abspath build/revb/src/rtl)
ECO_INPUTS_asb_top_revb = $(wildcard flow/asb_top_revb/* constraints/*.sdc eco/*) \
  $(wildcard build/revb/src/rtl/*.sv) $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
include tools/xcheck.mk
include tools/mutants.mk
include tests/mutants/formal.mk
include model/Makefile.inc
include eco/eco.mk
include grade/grade_1125.mk

.PHONY: help ci ci-function ci-layout layout signoff checks power-breakdown bumps excerpts pictures views

help:
	@echo "make ci        checks of every landing"
	@echo "make layout    both levels to GDS, the slice's views first"
	@echo "make signoff   layout and Rev B, then sign-off of both levels and Rev B, the own checks and the views"
	@echo "make layout-revb  Rev B by ECO on Rev A's final top"
	@echo "make checks    the project's own checks of the finished levels"
	@echo "make power-breakdown  power of both levels by group of cells, and the gated flops"
	@echo "make model     protocol models (outside CI; needs the Debian package rumur)"
	@echo "make revb-src  the Rev B sources with the ECO patches, in build/revb/src"
	@echo "make views     hand-off views of Rev A, Rev B and the 1.125 GHz grade, in build/views/reva, revb and g1125"
	@echo "make layout-1125  both levels of the 1.125 GHz grade to GDS"
	@echo "make signoff-1125 layout and sign-off of the 1.125 GHz grade alone"
	@echo "make checks-1125  the project's own checks of the finished grade"

# Checks of every landing
# The function checks, the released layout's early checks and the grade's run
# side by side, each with its own log, after the Rev B sources that they
# share are made once.
CI_LOGS := build/ci
ci:
	$(MAKE) --no-print-directory revb-src
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout FLOW_THREADS=6 > $(CI_LOGS)/layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-1125 FLOW_THREADS=6 > $(CI_LOGS)/grade_1125.log 2>&1 & grade=$$!; \
	wait $$function && function=pass || { function=FAIL; status=1; }; \
	wait $$layout && layout=pass || { layout=FAIL; status=1; }; \
	wait $$grade && grade=pass || { grade=FAIL; status=1; }; \
	for part in function layout grade_1125; do echo "==== ci part $$part"; cat $(CI_LOGS)/$$part.log; done; \
	echo "CI function $$function, layout $$layout, grade 1.125 GHz $$grade"; \
	exit $$status

ci-function:
	$(SIGNOFF) run signoff/asb_slice.toml --out $(CI_LOGS)/signoff/function_asb_slice --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/asb_top.toml --out $(CI_LOGS)/signoff/function_asb_top --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory revb-src
	$(SIGNOFF) run signoff/asb_top_revb.toml --out $(CI_LOGS)/signoff/function_asb_top_revb --only lock,design,bench
	$(MAKE) --no-print-directory revb-checks-fail
	$(MAKE) --no-print-directory xcheck-rtl
	$(MAKE) --no-print-directory slave-skew
	$(MAKE) --no-print-directory views-fail

# The slice is placed and held to its targets at global placement; the top is
# synthesized against views of the placed slice for its early check.
ci-layout:
	$(MAKE) --no-print-directory place-asb_slice
	$(MAKE) --no-print-directory place-checks-asb_slice CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory equiv-asb_slice EQUIV_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory def-asb_slice LAYOUT_STAGE=3_3_place_gp
	python3 scripts/check_floorplan.py --level asb_slice --stage 3_3_place_gp
	$(SIGNOFF) run signoff/asb_slice.toml --out $(CI_LOGS)/signoff/early_asb_slice --early $(SLICE_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory abstract-asb_slice ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(abspath $(PLACED_VIEWS))
	$(MAKE) --no-print-directory synth-asb_top ASB_SLICE_ABSTRACT=$(abspath $(PLACED_VIEWS))
	$(SIGNOFF) run signoff/asb_top.toml --out $(CI_LOGS)/signoff/early_asb_top -D slice_views=$(PLACED_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v

# Both levels to GDS: the slice with its views, then the top. A level whose
# inputs are unchanged since its last finished layout keeps it.
LAYOUT_BLOCK_FILES_asb_top = $(wildcard build/asb_slice/abstract/*) $(SLICE_RESULTS)/6_final.gds

layout:
	$(MAKE) --no-print-directory layout-asb_slice
	$(MAKE) --no-print-directory abstract-asb_slice image-asb_slice LAYOUT_STAGE=6_final
	$(MAKE) --no-print-directory layout-asb_top
	$(MAKE) --no-print-directory image-asb_top LAYOUT_STAGE=6_final

# Sign-off of both levels and Rev B, the project's own checks and the hand-off
# views, from a clean checkout
# Every level is judged and every check runs, and the target fails at the end
# if any of them failed.
# The top and Rev B each read the slice's finished run (levels, power), and
# are judged side by side once it stands.
# The grade's two levels are judged beside the released ones: the two slices
# side by side, then the three tops, and the released and the grade's own
# checks side by side, each with its log.
signoff: layout layout-revb layout-1125
	status=0; \
	$(SIGNOFF) run signoff/asb_slice_1125.toml $(SIGNOFF_FLAGS) > build/signoff_asb_slice_1125.log 2>&1 & grade=$$!; \
	$(SIGNOFF) run signoff/asb_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$grade || status=1; \
	cat build/signoff_asb_slice_1125.log; \
	$(SIGNOFF) run signoff/asb_top.toml $(SIGNOFF_FLAGS) > build/signoff_asb_top.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/asb_top_1125.toml $(SIGNOFF_FLAGS) > build/signoff_asb_top_1125.log 2>&1 & grade=$$!; \
	$(SIGNOFF) run signoff/asb_top_revb.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$top || status=1; \
	cat build/signoff_asb_top.log; \
	wait $$grade || status=1; \
	cat build/signoff_asb_top_1125.log; \
	$(MAKE) --no-print-directory -k checks-1125 excerpts-1125 > build/checks_1125.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory -k checks revb-checks power-breakdown excerpts views || status=1; \
	wait $$grade || status=1; \
	cat build/checks_1125.log; \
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

# The AHB-Lite slave's own bench, in which the core reset's fall reaches its
# state bits on different fabric edges
.PHONY: slave-skew
slave-skew:
	tools/slave_skew.sh $(CHECKS)/slave_skew

checks: xcheck-rtl xcheck-netlist slave-skew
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
	python3 scripts/signoff_excerpt.py build/signoff/asb_top_revb/report.json --run "$(REVB_RUN)" \
	  --out runs/excerpts/asb_top_revb.txt

# Feed points of the assumed bump map, for the top's IR analysis
bumps:
	python3 scripts/bump_sources.py $(TOP_RESULTS)/6_final.def --out signoff/asb_top.bumps.toml

# The committed pictures of doc/images, from the current layouts
pictures:
	$(MAKE) --no-print-directory image-asb_slice LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.25 \
	  IMAGE_FILE=$(abspath doc/images/asb_slice_routed.png)
	$(MAKE) --no-print-directory image-asb_top LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.5 \
	  IMAGE_FILE=$(abspath doc/images/asb_top_routed.png)
	$(MAKE) --no-print-directory image-asb_top_revb LAYOUT_STAGE=6_final IMAGE_RESOLUTION=0.5 \
	  IMAGE_FILE=$(abspath doc/images/asb_top_revb_routed.png)
	python3 scripts/congestion_map.py build/asb_top/reports/asap7/asb_top/base/congestion.rpt \
	  $(TOP_RESULTS)/6_final.def --sizes asb_slice=74.304x185.49 fakeram7_64x256=33.25x46.8 \
	  --out doc/images/asb_top_congestion.png

# Checks of the Rev B ECO
include eco/checks.mk

# Hand-off views of both revisions, in build/views/REV
# Each revision's views depend on its layout's files, so Rev B's stop at the
# first file that its ECO has not written yet. Parasitics come from the
# sign-off runs' extraction. Where a level has no sign-off run, its slow corner
# takes the layout flow's own extraction, and the other corners stop.
# The views' scripts stand outside the layouts' inputs, so that a change to
# them does not redo a layout.
VIEWS := build/views
VIEWS_REVS := reva revb g1125
SIGNOFF_OUT ?= build/signoff
VIEWS_RESULTS_reva ?= $(TOP_RESULTS)
VIEWS_RESULTS_revb ?= $(REVB_RESULTS)
VIEWS_RESULTS_g1125 ?= $(G_TOP_RESULTS)
VIEWS_SDC_reva ?= constraints/asb_top.sdc
VIEWS_SDC_revb ?= constraints/asb_top_revb.sdc
VIEWS_SDC_g1125 ?= constraints/asb_top_1125.sdc
VIEWS_SIGNOFF_reva ?= $(SIGNOFF_OUT)/asb_top
VIEWS_SIGNOFF_revb ?= $(SIGNOFF_OUT)/asb_top_revb
VIEWS_SIGNOFF_g1125 ?= $(SIGNOFF_OUT)/asb_top_1125
VIEWS_PIN_ORDER_revb ?= eco/asb_top_revb_pins.tsv
VIEWS_PIN_ORDER_g1125 ?= eco/asb_top_revb_pins.tsv
# The slice of each revision: its layout, views and sign-off run
VIEWS_SLICE_RESULTS_reva ?= $(SLICE_RESULTS)
VIEWS_SLICE_RESULTS_revb ?= $(SLICE_RESULTS)
VIEWS_SLICE_RESULTS_g1125 ?= $(G_SLICE_RESULTS)
VIEWS_SLICE_VIEWS_reva ?= $(SLICE_VIEWS)
VIEWS_SLICE_VIEWS_revb ?= $(SLICE_VIEWS)
VIEWS_SLICE_VIEWS_g1125 ?= $(G_SLICE_VIEWS)
VIEWS_SIGNOFF_SLICE_reva ?= $(SIGNOFF_OUT)/asb_slice
VIEWS_SIGNOFF_SLICE_revb ?= $(SIGNOFF_OUT)/asb_slice
VIEWS_SIGNOFF_SLICE_g1125 ?= $(SIGNOFF_OUT)/asb_slice_1125
VIEWS_ECO_revb ?= flow/asb_top_revb/eco.tcl
VIEWS_CORNERS := slow typical fast
VIEWS_RC_slow := SS
VIEWS_RC_typical := TT
VIEWS_RC_fast := FF
VIEWS_MODES := func shift

include tools/views.mk

# views_spef(sign-off folder, flow results, corner)
views_spef = $(or $(wildcard $(1)/parasitics/$(3).spef),$(if $(filter SS,$(3)),$(2)/6_final.spef,$(1)/parasitics/$(3).spef))

define views_sources
views_copies_$(1) := asb_top.gds asb_slice.gds asb_top.v asb_slice.v \
  $(foreach rc,SS TT FF,asb_top_$(rc).spef asb_slice_$(rc).spef) $(if $(VIEWS_ECO_$(1)),asb_top_eco.tcl)
views_src_$(1)_asb_top.gds := $(VIEWS_RESULTS_$(1))/6_final.gds
views_src_$(1)_asb_slice.gds := $(VIEWS_SLICE_RESULTS_$(1))/6_final.gds
views_src_$(1)_asb_top.v := $(VIEWS_RESULTS_$(1))/6_final.v
views_src_$(1)_asb_slice.v := $(VIEWS_SLICE_RESULTS_$(1))/6_final.v
$(foreach rc,SS TT FF,
views_src_$(1)_asb_top_$(rc).spef := $(call views_spef,$(VIEWS_SIGNOFF_$(1)),$(VIEWS_RESULTS_$(1)),$(rc))
views_src_$(1)_asb_slice_$(rc).spef := $(call views_spef,$(VIEWS_SIGNOFF_SLICE_$(1)),$(VIEWS_SLICE_RESULTS_$(1)),$(rc)))
views_src_$(1)_asb_top_eco.tcl := $(VIEWS_ECO_$(1))
views_made_$(1) := asb_top.lef $(foreach corner,$(VIEWS_CORNERS),asb_top_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),asb_top_$(mode).sdc) pins.tsv
views_db_$(1) := $(VIEWS_RESULTS_$(1))/6_final.odb
endef

define views_rules
.PHONY: views-$(1)
views-$(1): $(VIEWS)/$(1)/MANIFEST.txt

$(foreach file,$(views_copies_$(1)),
$(VIEWS)/$(1)/$(file): $(views_src_$(1)_$(file))
	@mkdir -p $$(@D)
	cp $$< $$@
)

# Abstract
$(VIEWS)/$(1)/asb_top.lef: $(views_db_$(1)) $(VIEWS_SLICE_VIEWS_$(1))/asb_slice.lef flow/views/views.tcl scripts/lef_pin_access.py
	$$(views_session) ASB_SLICE_ABSTRACT=$(abspath $(VIEWS_SLICE_VIEWS_$(1))) VIEWS_STEP=lef VIEWS_DB=$(abspath $(views_db_$(1))) \
	  VIEWS_FILE=$(abspath $(VIEWS)/work/$(1)/asb_top_abstract.lef) VIEWS_LOG=$(abspath $(VIEWS)/logs/$(1)/lef.log)
	python3 scripts/lef_pin_access.py $(VIEWS)/work/$(1)/asb_top_abstract.lef --out $$@

# Constraints of each mode, written flat
$(foreach mode,$(VIEWS_MODES),
$(VIEWS)/$(1)/asb_top_$(mode).sdc: $(views_db_$(1)) $(VIEWS)/$(1)/asb_top_SS.spef $(VIEWS_SLICE_VIEWS_$(1))/asb_slice_slow.lib \
  $(VIEWS_SLICE_VIEWS_$(1))/asb_slice.lef $(VIEWS_SDC_$(1)) constraints/asb_top.sdc flow/views/views.tcl
	$$(views_session) ASB_SLICE_ABSTRACT=$(abspath $(VIEWS_SLICE_VIEWS_$(1))) VIEWS_STEP=sdc VIEWS_CORNER=slow VIEWS_MODE=$(mode) VIEWS_DB=$(abspath $(views_db_$(1))) \
	  VIEWS_SPEF=$(abspath $(VIEWS)/$(1)/asb_top_SS.spef) VIEWS_SDC=$(abspath $(VIEWS_SDC_$(1))) \
	  VIEWS_FILE=$(abspath $$@) VIEWS_LOG=$(abspath $(VIEWS)/logs/$(1)/sdc_$(mode).log)
)

# Timing models, from the constraints of func without the outside drivers
$(VIEWS)/work/$(1)/no_drivers/$(notdir $(VIEWS_SDC_$(1))): $(wildcard constraints/*.sdc)
	rm -rf $$(@D) && mkdir -p $$(@D)
	for sdc in $$^; do grep -v '^set_driving_cell' $$$$sdc > $$(@D)/$$$$(basename $$$$sdc); done
	! grep -n 'set_driving_cell' $$(@D)/*.sdc

$(foreach corner,$(VIEWS_CORNERS),
$(VIEWS)/$(1)/asb_top_$(corner).lib: $(views_db_$(1)) $(VIEWS)/$(1)/asb_top_$(VIEWS_RC_$(corner)).spef \
  $(VIEWS_SLICE_VIEWS_$(1))/asb_slice_$(corner).lib $(VIEWS_SLICE_VIEWS_$(1))/asb_slice.lef \
  $(VIEWS)/work/$(1)/no_drivers/$(notdir $(VIEWS_SDC_$(1))) flow/views/views.tcl
	$$(views_session) ASB_SLICE_ABSTRACT=$(abspath $(VIEWS_SLICE_VIEWS_$(1))) VIEWS_STEP=lib VIEWS_CORNER=$(corner) VIEWS_MODE=func VIEWS_DB=$(abspath $(views_db_$(1))) \
	  VIEWS_SPEF=$(abspath $(VIEWS)/$(1)/asb_top_$(VIEWS_RC_$(corner)).spef) \
	  VIEWS_SDC=$(abspath $(VIEWS)/work/$(1)/no_drivers/$(notdir $(VIEWS_SDC_$(1)))) \
	  VIEWS_FILE=$(abspath $$@) VIEWS_LOG=$(abspath $(VIEWS)/logs/$(1)/lib_$(corner).log)
)

# Pin order
$(VIEWS)/$(1)/pins.tsv: $(VIEWS_RESULTS_$(1))/6_final.def $(VIEWS_PIN_ORDER_$(1)) scripts/pin_table.py
	python3 scripts/pin_table.py $(VIEWS_RESULTS_$(1))/6_final.def \
	  $(if $(VIEWS_PIN_ORDER_$(1)),--order $(VIEWS_PIN_ORDER_$(1))) --out $$@

# What each file is and where it came from
$(VIEWS)/$(1)/MANIFEST.txt: $(addprefix $(VIEWS)/$(1)/,$(views_copies_$(1)) $(views_made_$(1))) scripts/views_manifest.py
	python3 scripts/views_manifest.py $(VIEWS)/$(1) --revision $(1) \
	  $(foreach file,$(views_copies_$(1)),$(file)=$(views_src_$(1)_$(file))) \
	  asb_top.lef@$(views_db_$(1)) \
	  $(foreach corner,$(VIEWS_CORNERS),asb_top_$(corner).lib@$(views_db_$(1))+$(VIEWS)/$(1)/asb_top_$(VIEWS_RC_$(corner)).spef) \
	  $(foreach mode,$(VIEWS_MODES),asb_top_$(mode).sdc@$(VIEWS_SDC_$(1))+$(views_db_$(1))+$(VIEWS)/$(1)/asb_top_SS.spef) \
	  pins.tsv@$(VIEWS_RESULTS_$(1))/6_final.def
endef
$(foreach rev,$(VIEWS_REVS),$(eval $(call views_sources,$(rev))))
$(foreach rev,$(VIEWS_REVS),$(eval $(call views_rules,$(rev))))

views: views-reva views-revb views-g1125

# The views' scripts must fail on their bad cases, for the planted reason
.PHONY: views-fail
views-fail:
	rm -rf $(VIEWS)/cases && mkdir -p $(VIEWS)/cases/manifest
	! python3 scripts/pin_table.py tests/cases/pin_table_no_pins.def --out $(VIEWS)/cases/pins.tsv \
	  > $(VIEWS)/cases/pin_table.txt
	grep -q "^PIN TABLE FAIL: .*no PINS section" $(VIEWS)/cases/pin_table.txt
	! python3 scripts/pin_table.py $(REVB_CASES)/pin_order_bad.def --order $(REVB_CASES)/pin_order_bad.tsv \
	  --out $(VIEWS)/cases/pins.tsv > $(VIEWS)/cases/pin_order.txt
	grep -q "mig_in_data.1. stands where mig_in_data.0. is written" $(VIEWS)/cases/pin_order.txt
	test ! -e $(VIEWS)/cases/pins.tsv
	! python3 scripts/lef_pin_access.py tests/cases/lef_pin_inside.lef --out $(VIEWS)/cases/open.lef \
	  > $(VIEWS)/cases/lef_pin_access.txt
	grep -q "^LEF PIN ACCESS FAIL: .*pin inner does not reach the outline" $(VIEWS)/cases/lef_pin_access.txt
	cp Makefile $(VIEWS)/cases/manifest/asb_top.v
	echo "left over" > $(VIEWS)/cases/manifest/notes.txt
	! python3 scripts/views_manifest.py $(VIEWS)/cases/manifest --revision reva asb_top.v=Makefile \
	  > $(VIEWS)/cases/manifest.txt
	grep -q "^VIEWS MANIFEST FAIL: files that the manifest does not list: notes.txt" $(VIEWS)/cases/manifest.txt
	rm $(VIEWS)/cases/manifest/notes.txt
	! python3 scripts/views_manifest.py $(VIEWS)/cases/manifest --revision reva asb_top.v=README.md \
	  > $(VIEWS)/cases/manifest_copy.txt
	grep -q "^VIEWS MANIFEST FAIL: .*asb_top.v is not a copy of README.md" $(VIEWS)/cases/manifest_copy.txt
