# Checks of Rev B against Rev A

REVB_DEF ?= $(REVB_RESULTS)/6_final.def
REVA_DEF ?= $(TOP_RESULTS)/6_final.def
REVB_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
REVB_SLICE_COUNT ?= 4
REVB_PINS ?= eco/asb_top_revb_pins.tsv
REVB_CHECKS ?= build/checks/revb
REVB_CASES := tests/cases
REVB_SDC ?= constraints/asb_top_revb.sdc
PORT_BUDGET_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz

.PHONY: revb-checks revb-checks-fail

# Every check runs, and the target fails at the end if any of them failed.
# Beside the ECO's own checks, Rev B takes the checks of make checks on its
# netlist and layout: scan shift, Vt share, four-state outputs, and flat skew
# and timing at its own budgets, on the parasitics of its sign-off run.
REVB_NETLIST ?= $(REVB_RESULTS)/6_final.v
REVB_FLAT = $(FLAT_DESIGN) FLAT_NETLISTS="$(REVB_NETLIST) $(SLICE_RESULTS)/6_final.v" \
  FLAT_SPEF=build/signoff/asb_top_revb/parasitics/CORNER.spef FLAT_SDC=constraints/asb_top_revb.sdc

revb-checks:
	status=0; \
	python3 scripts/scan_shift.py --top asb_top --netlist $(REVB_NETLIST) \
	  --netlist $(SLICE_RESULTS)/6_final.v --model macros/fakeram7_64x256.sv \
	  --model macros/fakeram7_128x64.sv --model macros/fakeregfile_128x64.sv \
	  --clock core_clk --clock fab_clk --hold core_rst_n=1 --hold fab_rst_n=1 \
	  --out $(REVB_CHECKS)/scan_shift || status=1; \
	python3 scripts/vt_share.py $(REVB_DEF) --out $(REVB_CHECKS)/vt_share.txt || status=1; \
	tools/xcheck.sh --netlist $(REVB_CHECKS)/xcheck $(REVB_NETLIST) $(SLICE_RESULTS)/6_final.v \
	  $(wildcard macros/*.sv) || status=1; \
	$(REVB_FLAT) scripts/flat_check.sh skew_flat $(REVB_CHECKS)/skew_flat || status=1; \
	$(REVB_FLAT) scripts/flat_check.sh flat_timing $(REVB_CHECKS)/flat_timing || status=1; \
	python3 scripts/eco_disturbance.py --rev-a $(REVA_DEF) --rev-b $(REVB_DEF) \
	  --slice-def $(REVB_SLICE_DEF) --slice-count $(REVB_SLICE_COUNT) \
	  --out $(REVB_CHECKS)/eco_disturbance.txt || status=1; \
	python3 scripts/clock_network_compare.py --rev-a $(REVA_DEF) --rev-b $(REVB_DEF) \
	  --out $(REVB_CHECKS)/clock_network.txt || status=1; \
	python3 scripts/pin_order_check.py $(REVB_DEF) --order $(REVB_PINS) \
	  --out $(REVB_CHECKS)/pin_order.txt || status=1; \
	python3 scripts/port_budget_check.py --netlist $(REVB_NETLIST) --sdc $(REVB_SDC) \
	  --lib $(PORT_BUDGET_LIB) --out $(REVB_CHECKS)/port_budget || status=1; \
	$(MAKE) --no-print-directory revb-fresh-timing || status=1; \
	python3 scripts/idle_gate_power.py --netlist $(REVB_NETLIST) \
	  --instances $(SIGNOFF_OUT)/asb_top_revb/power/instances.tsv \
	  --out $(REVB_CHECKS)/idle_gate_power.txt || status=1; \
	exit $$status

# The ECO's own last timing report against a fresh session on its saved
# database, which must agree within 2 ps
REVB_REPORTS ?= build/asb_top_revb/reports/asap7/asb_top/base
.PHONY: revb-fresh-timing
revb-fresh-timing:
	rm -f $(REVB_REPORTS)/fresh_timing.txt
	$(call flow_make,asb_top_revb) run RUN_SCRIPT=$(abspath flow/asb_top_revb/fresh_timing.tcl) \
	  RUN_LOG_NAME_STEM=fresh_timing > /dev/null
	mkdir -p $(REVB_CHECKS)
	python3 scripts/timing_compare.py $(REVB_REPORTS)/eco_timing.txt $(REVB_REPORTS)/fresh_timing.txt \
	  --out $(REVB_CHECKS)/fresh_timing.txt

# Each check must fail on its bad case, and for the planted reason rather
# than a file it could not read
revb-checks-fail:
	rm -rf $(REVB_CHECKS)/cases
	! python3 scripts/eco_disturbance.py --rev-a $(REVB_CASES)/eco_disturbance_a.def \
	  --rev-b $(REVB_CASES)/eco_disturbance_b.def --slice-def $(REVB_CASES)/eco_disturbance_slice.def \
	  --slice-count 4 --out $(REVB_CHECKS)/cases/eco_disturbance.txt
	grep -q "^ECO DISTURBANCE FAIL: 2 added and moved" $(REVB_CHECKS)/cases/eco_disturbance.txt
	grep -q "^  fill, decap and tap cells of a new master at the same place: 1," $(REVB_CHECKS)/cases/eco_disturbance.txt
	grep -q "^    output7  BUFx6f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_R  (3.456, 1.080) N$$" \
	  $(REVB_CHECKS)/cases/eco_disturbance.txt
	! python3 scripts/clock_network_compare.py --rev-a $(REVB_CASES)/clock_network_a.def \
	  --rev-b $(REVB_CASES)/clock_network_b.def --out $(REVB_CHECKS)/cases/clock_network.txt
	grep -q "clkbuf_leaf_0_core_clk: master BUFx4_ASAP7_75t_L to BUFx8" $(REVB_CHECKS)/cases/clock_network.txt
	grep -q "^CLOCK NETWORK FAIL: Rev B differs from Rev A.s clock network in 1 place$$" $(REVB_CHECKS)/cases/clock_network.txt
	! python3 scripts/clock_network_compare.py --rev-a $(REVB_CASES)/clock_network_a.def \
	  --rev-b $(REVB_CASES)/clock_network_c.def --out $(REVB_CHECKS)/cases/clock_network_moved.txt
	grep -q "a Rev A cell, joined clock net clknet_leaf_0_core_clk" $(REVB_CHECKS)/cases/clock_network_moved.txt
	grep -q "^CLOCK NETWORK FAIL: Rev B differs from Rev A.s clock network in 2 places$$" \
	  $(REVB_CHECKS)/cases/clock_network_moved.txt
	! python3 scripts/pin_order_check.py $(REVB_CASES)/pin_order_bad.def --order $(REVB_CASES)/pin_order_bad.tsv \
	  --out $(REVB_CHECKS)/cases/pin_order.txt
	grep -q "^PIN ORDER FAIL: 0 of 6 pins off their edge or layer, 2 out of order" $(REVB_CHECKS)/cases/pin_order.txt
	mkdir -p $(REVB_CHECKS)/cases
	! python3 scripts/frozen_table.py --rev-a $(REVB_CASES)/clock_network_a.def \
	  --rev-b $(REVB_CASES)/frozen_table_b.def --out $(REVB_CHECKS)/cases/frozen.toml \
	  > $(REVB_CHECKS)/cases/frozen_table.txt
	grep -q "^FROZEN TABLE FAIL: 1 added flops match no pattern" $(REVB_CHECKS)/cases/frozen_table.txt
	! python3 scripts/port_budget_check.py --netlist $(REVB_CASES)/port_budget_top.v \
	  --sdc constraints/asb_top.sdc --lib $(PORT_BUDGET_LIB) --out $(REVB_CHECKS)/cases/port_budget > /dev/null
	grep -q "^force return (frc\*, 438 ports): .* found 376.40 ps on core_clk: 438 ports off" \
	  $(REVB_CHECKS)/cases/port_budget/port_budget.txt
	grep -q "^PORT BUDGET FAIL: 568 ports without their share" $(REVB_CHECKS)/cases/port_budget/port_budget.txt
	! python3 scripts/timing_compare.py $(REVB_CASES)/timing_eco.txt $(REVB_CASES)/timing_fresh_bad.txt \
	  --out $(REVB_CHECKS)/cases/timing_compare.txt > /dev/null
	grep -q "^max  mig_in_ready .* -46.00  off$$" $(REVB_CHECKS)/cases/timing_compare.txt
	grep -q "^TIMING COMPARE FAIL: 1 figures" $(REVB_CHECKS)/cases/timing_compare.txt
	python3 scripts/port_budget_check.py --netlist $(REVB_CASES)/port_budget_top.v \
	  --sdc $(REVB_SDC) --lib $(PORT_BUDGET_LIB) --out $(REVB_CHECKS)/cases/port_budget_revb > /dev/null
	@echo "revb-checks-fail: every check failed on its bad case"
