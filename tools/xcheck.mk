# Four-state check of the top's control outputs, on the RTL and on the final netlists

XCHECK_DIR = build/checks/xcheck
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/asb_top.json"))["files"]))')
XCHECK_MEMORIES = $(wildcard macros/*.sv)
XCHECK_NETLISTS = build/asb_top/results/asap7/asb_top/base/6_final.v \
  build/asb_slice/results/asap7/asb_slice/base/6_final.v

.PHONY: xcheck-rtl xcheck-netlist

xcheck-rtl:
	tools/xcheck.sh $(XCHECK_DIR)/rtl $(XCHECK_RTL) $(wildcard tb/cells/*.sv) $(XCHECK_MEMORIES)

xcheck-netlist:
	tools/xcheck.sh --netlist $(XCHECK_DIR)/netlist $(XCHECK_NETLISTS) $(XCHECK_MEMORIES)
