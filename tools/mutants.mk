# Equivalence of surviving mutants with the frozen RTL, one unit for each mutant

FLOW_HOME ?= /opt/orfs/flow
MUTANT_ROOT := $(realpath build)/mutants
MUTANT_THREADS ?= 2
MUTANT_BUDGET_S ?= 900
# what registers that no reset sets hold after it, where not the checker's default
MUTANT_UNSET ?=
MUTANT_TOOLS := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))

# Slow LVT cells and the kit's memories, which stay boxes unless a mutant's
# check compiles their models
MUTANT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_CELL_LIBS = $(addprefix $(MUTANT_LIB_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz \
  INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib \
  SIMPLE_LVT_SS_nldm_211120.lib.gz)
MUTANT_MACROS = fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256
mutant_libs = $(MUTANT_CELL_LIBS) $(foreach macro,$(filter-out $(basename $(notdir $(1))),$(MUTANT_MACROS)),\
  $(MUTANT_LIB_DIR)/$(macro).lib)

comma := ,
empty :=
space := $(empty) $(empty)

# mutant_rules(name, unit, sources, reset, models) checks tests/mutants/NAME.patch,
# where NAME is the name up to its first dash.
# Both sides come from the committed RTL and models (git archive of HEAD), the
# mutant's copy with the patch applied. The reference is written from the
# unmutated copy and the mutant's unit is synthesized with the level's register
# rules, so the checker pairs registers by name where it can. The reset is held
# for two edges and scan is off. A model in the fifth argument is compiled on
# both sides in place of its box. Only exit 0 counts as a proof.
define mutant_rules
.PHONY: mutant-equiv-$(1)
mutant-equiv-$(1):
	rm -rf $(MUTANT_ROOT)/$(1) && mkdir -p $(MUTANT_ROOT)/$(1)/golden $(MUTANT_ROOT)/$(1)/mutant \
	  $(MUTANT_ROOT)/$(1)/eqcheck/in
	git archive HEAD rtl macros | tar -x -C $(MUTANT_ROOT)/$(1)/golden
	git archive HEAD rtl macros | tar -x -C $(MUTANT_ROOT)/$(1)/mutant
	$(if $(filter unmutated%,$(1)),true,patch -p1 -s -N -d $(MUTANT_ROOT)/$(1)/mutant < tests/mutants/$(firstword $(subst -, ,$(1))).patch)
	cd $(MUTANT_ROOT)/$(1)/golden && gatesyn ref --top $(2) $(addprefix --lib ,$(call mutant_libs,$(5))) \
	  --findings ../eqcheck/in/ref.findings -o ../eqcheck/in/ref.v $(5) $(3) > ../ref.log 2>&1 \
	  || { tail -20 ../ref.log; exit 1; }
	cd $(MUTANT_ROOT)/$(1)/mutant && MUTANT_UNIT=$(2) MUTANT_OUT=../eqcheck/in MUTANT_THREADS=$(MUTANT_THREADS) \
	  MUTANT_LIBS="$(call mutant_libs,$(5))" MUTANT_FILES="$(5) $(3)" \
	  gatesyn $(MUTANT_TOOLS)/mutant_synth.tcl > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(strip $$(call mutant_libs,$(5))))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(MUTANT_ROOT)/$(1)/eqcheck/in/ref.findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "reset: {$(4)}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  $(if $(MUTANT_UNSET),echo "unset_registers: $(MUTANT_UNSET)";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(MUTANT_ROOT)/$(1)/eqcheck/job.yaml
	cd $(MUTANT_ROOT)/$(1)/eqcheck && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -E 'Verdict|Found difference' run.log | head -3; echo "$(1): eqcheck exit $$$$status"; \
	  exit $$$$status
endef

# Units: the smallest module that holds each mutant
LANE_SOURCES = rtl/asb_pkg.sv rtl/asb_clock_gate.sv rtl/asb_slice_integ_lane.sv
ACCUM_SOURCES = rtl/asb_pkg.sv rtl/asb_clock_gate.sv rtl/asb_rf_128x64.sv rtl/asb_accum.sv
MIG_SOURCES = rtl/asb_pkg.sv rtl/asb_clock_gate.sv rtl/asb_sram_sp64x256.sv rtl/asb_top_register.sv \
  rtl/asb_top_arbiter.sv rtl/asb_mig.sv
$(eval $(call mutant_rules,slice8,asb_accum,$(ACCUM_SOURCES),rst_n: 0,))
$(eval $(call mutant_rules,slice8-model,asb_accum,$(ACCUM_SOURCES),rst_n: 0,macros/fakeregfile_128x64.sv))
$(eval $(call mutant_rules,slice105,asb_integ,$(LANE_SOURCES) rtl/asb_integ.sv,rst_n: 0,))
$(eval $(call mutant_rules,top93,asb_mig,$(MIG_SOURCES),rst_n: 0$(comma) east_rst_n: 0,))
$(eval $(call mutant_rules,top94,asb_accum,$(ACCUM_SOURCES),rst_n: 0,))
$(eval $(call mutant_rules,top94-model,asb_accum,$(ACCUM_SOURCES),rst_n: 0,macros/fakeregfile_128x64.sv))
$(eval $(call mutant_rules,top103,asb_slice_integ_lane,$(LANE_SOURCES),rst_n: 0,))
$(eval $(call mutant_rules,top103-integ,asb_integ,$(LANE_SOURCES) rtl/asb_integ.sv,rst_n: 0,))
$(eval $(call mutant_rules,top108,asb_slice_ingress,rtl/asb_pkg.sv rtl/asb_clock_gate.sv rtl/asb_slice_ingress.sv,rst_n: 0,))

# The unmutated lane, which the check must prove, and a caught mutant of the
# same kind as slice 105, which it must find different
$(eval $(call mutant_rules,unmutated-lane,asb_slice_integ_lane,$(LANE_SOURCES),rst_n: 0,))
$(eval $(call mutant_rules,slice15,asb_slice_integ_lane,$(LANE_SOURCES),rst_n: 0,))

# Every survivor's check, each run to its end; the target fails unless all
# of them were proved
MUTANT_SURVIVORS = slice8 slice8-model slice105 top93 top94 top94-model top103 top103-integ top108
mutant_make = $(MAKE) --no-print-directory -s -f $(MUTANT_TOOLS)/mutants.mk

.PHONY: mutants-equiv mutants-equiv-fail
mutants-equiv:
	@status=0; for check in $(MUTANT_SURVIVORS); do \
	  start=$$(date +%s); $(mutant_make) mutant-equiv-$$check > /dev/null 2>&1; result=$$?; \
	  echo "$$check: $$(grep -h 'Verdict' $(MUTANT_ROOT)/$$check/eqcheck/run.log 2>/dev/null | sed 's/.*Verdict: //' | cut -c1-60)" \
	    "($$(( $$(date +%s) - start )) s)"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# The check must tell a caught mutant from the RTL, for the planted reason,
# and must prove the unmutated unit
mutants-equiv-fail:
	! $(mutant_make) mutant-equiv-slice15
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT_ROOT)/slice15/eqcheck/run.log
	grep -q 'points that differ.*u_tag_gate' $(MUTANT_ROOT)/slice15/eqcheck/run.log
	$(mutant_make) mutant-equiv-unmutated-lane
	@echo "mutants-equiv-fail: the caught mutant differs and the unmutated lane is proved"
