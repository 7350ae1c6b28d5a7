# Rev B sources: a copy of the RTL, the testbench and the macro models with the ECO patches applied

REVB_SRC := build/revb/src
REVB_STAMP := build/revb/src.sha256
REVB_PATCHES = $(sort $(wildcard eco/*.patch))
REVB_INPUTS = $(sort $(shell find rtl tb macros -type f)) $(REVB_PATCHES) eco/eco.mk

.PHONY: revb-src

# The copy is made again whenever the content of an input changed, whatever
# the dates say. A copy whose patches failed leaves no stamp behind.
revb-src:
	@digest=$$(sha256sum $(REVB_INPUTS) | sha256sum | cut -c1-64); \
	if [ -d $(REVB_SRC) ] && [ "$$(cat $(REVB_STAMP) 2>/dev/null)" = "$$digest" ]; then \
	  echo "revb-src: inputs unchanged, $(REVB_SRC) kept"; \
	else \
	  rm -rf $(REVB_SRC) $(REVB_STAMP) && mkdir -p $(REVB_SRC) && \
	  cp -r rtl tb macros $(REVB_SRC)/ && \
	  for patch in $(REVB_PATCHES); do \
	    echo "revb-src: applying $$patch"; \
	    patch -p1 -s -N -d $(REVB_SRC) < $$patch || exit 1; \
	  done && \
	  echo $$digest > $(REVB_STAMP); \
	fi

# Rev B's [frozen] table of sign-off, with the cells that the ECO moved or
# removed, written from both final DEFs
.PHONY: revb-frozen
revb-frozen:
	python3 scripts/frozen_table.py --rev-a $(TOP_RESULTS)/6_final.def --rev-b $(REVB_RESULTS)/6_final.def \
	  --out signoff/asb_top_revb.frozen.toml
