# Model checking of an integrator mutant, where the equivalence checker gave no answer

PROVE_ROOT := $(abspath build)/mutants
PROVE_TIMEOUT_S ?= 1800
PROVE_TASK ?= pdr

# Both integrators side by side from a start of zeros and a reset, the
# mutant's modules renamed. pdr proves the outputs equal in every cycle, kind
# tries plain induction over 24 cycles, and bmc looks for a difference within
# 100 cycles.
.PHONY: mutant-prove-slice105 mutant-prove-top103 mutant-prove-slice15
mutant-prove-slice105 mutant-prove-top103 mutant-prove-slice15: mutant-prove-%:
	rm -rf $(PROVE_ROOT)/$*-$(PROVE_TASK) && mkdir -p $(PROVE_ROOT)/$*-$(PROVE_TASK)/golden $(PROVE_ROOT)/$*-$(PROVE_TASK)/mutant
	git archive HEAD rtl | tar -x -C $(PROVE_ROOT)/$*-$(PROVE_TASK)/golden
	git archive HEAD rtl | tar -x -C $(PROVE_ROOT)/$*-$(PROVE_TASK)/mutant
	patch -p1 -s -N -d $(PROVE_ROOT)/$*-$(PROVE_TASK)/mutant < tests/mutants/$*.patch
	sed -i 's/\basb_integ\b/asb_integ_mutant/; s/\basb_slice_integ_lane\b/asb_slice_integ_lane_mutant/' \
	  $(PROVE_ROOT)/$*-$(PROVE_TASK)/mutant/rtl/asb_integ.sv $(PROVE_ROOT)/$*-$(PROVE_TASK)/mutant/rtl/asb_slice_integ_lane.sv
	cp tests/mutants/integ_miter.sv tests/mutants/icg_model.sv tests/mutants/integ_miter.sby $(PROVE_ROOT)/$*-$(PROVE_TASK)/
	cd $(PROVE_ROOT)/$*-$(PROVE_TASK) && timeout $(PROVE_TIMEOUT_S) sby -f integ_miter.sby $(PROVE_TASK) \
	  > run.log 2>&1; status=$$?; grep -E 'DONE|summary' run.log | tail -3; echo "$*: model check exit $$status"; \
	  exit $$status
