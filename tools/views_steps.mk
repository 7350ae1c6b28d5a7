# Router sessions of the hand-off views, inside the flow's make so that they
# take its libraries and platform

views_libs_slow = $(WC_NLDM_LIB_FILES) $(ASB_SLICE_ABSTRACT)/asb_slice_slow.lib $(STAGING_LIB)
views_libs_typical = $(TC_NLDM_LIB_FILES) $(ASB_SLICE_ABSTRACT)/asb_slice_typical.lib $(STAGING_LIB)
views_libs_fast = $(BC_NLDM_LIB_FILES) $(ASB_SLICE_ABSTRACT)/asb_slice_fast.lib $(STAGING_LIB)

# The abstract keeps the real shapes within 1 um of the die's edge, where the
# pins are, and closes every used layer inside that strip.
export VIEWS_LEF_OPTIONS = -bloat_factor 0 -edge_detail 1

# One session: VIEWS_STEP is lef, sdc or lib, and the view is written beside
# its target first, so that a failed session leaves no view behind.
VIEWS_CORNER ?= slow
.PHONY: do-views-session
do-views-session:
	@mkdir -p $(dir $(VIEWS_FILE)) $(dir $(VIEWS_LOG))
	@echo "router: $(VIEWS_STEP) $(VIEWS_CORNER) $(VIEWS_MODE) -> $(VIEWS_FILE), log $(VIEWS_LOG)"
	@VIEWS_STEP=$(VIEWS_STEP) VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_MODE=$(VIEWS_MODE) \
	VIEWS_LIBS="$(views_libs_$(VIEWS_CORNER))" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_SDC=$(VIEWS_SDC) VIEWS_SLICE_LEF=$(ASB_SLICE_ABSTRACT)/asb_slice.lef VIEWS_OUT=$(VIEWS_FILE).part \
	  $(OPENROAD_CMD) -no_splash $(VIEWS_TCL) > $(VIEWS_LOG) 2>&1 \
	  || { tail -20 $(VIEWS_LOG); rm -f $(VIEWS_FILE).part; exit 1; }
	@mv $(VIEWS_FILE).part $(VIEWS_FILE)
