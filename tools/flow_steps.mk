# Steps of our own inside the flow's make, which reads this file after its own
# Makefile, so that libraries, LEFs, folders and the level's settings are set.

export SYNTH_EFFORT ?= high
EQCHECK_DIR = $(realpath $(OBJECTS_DIR))/eqcheck

# Synthesis
.PHONY: do-gatesyn
do-gatesyn:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	gatesyn --run-record $(REPORTS_DIR)/synth_run.json $(TOOLS_DIR)/synth.tcl > $(LOG_DIR)/1_2_yosys.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/1_2_yosys.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(LOG_DIR)/1_2_yosys.log || true
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Settings of the router that a level's floorplan hook applies
export LAYOUT_SETTINGS_TCL = $(TOOLS_DIR)/layout_settings.tcl

# Clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# A level that sets CTS_MAX_SKEW, in its SDC's time unit, gets the flow's own
# options of the tree with that bound added, and with CTS_CLUSTER_SIZE the
# most registers that one leaf buffer takes.
ifneq ($(strip $(CTS_MAX_SKEW)),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW) \
  $(if $(strip $(CTS_CLUSTER_SIZE)),-sink_clustering_size $(CTS_CLUSTER_SIZE))
endif

# Equivalence of a stage's netlist with the RTL, from the reset and with scan
# held off. The scan outputs are tied in the RTL and driven by the chains in the
# layout, so both sides lose them. eqcheck wants a real folder with its inputs
# one level down. Where the reference holds x (a read that can pass the end of
# an array, say), the netlist may give any value there. With several clocks the
# pulse guard is off, so glitches and crossings are left to sign-off.
EQUIV_STAGE ?= 3_place
EQUIV_CLOCKS ?= core_clk
EQUIV_RESETS ?= rst_n=0
EQUIV_X_FINDINGS = ^(x|undriven|full_case|parallel_case)[[:space:]]
.PHONY: do-eqcheck
do-eqcheck:
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(OBJECTS_DIR)/synth_stages $(EQCHECK_DIR)/in/stages
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
	  -o $(EQCHECK_DIR)/in/ref.v $(VERILOG_FILES) > $(LOG_DIR)/eqcheck_ref.log 2>&1
	EQCHECK_ODB=$(RESULTS_DIR)/$(EQUIV_STAGE).odb EQCHECK_NETLIST=$(EQCHECK_DIR)/in/net.v \
	  $(OPENROAD_CMD) -no_splash $(TOOLS_DIR)/eqcheck_netlist.tcl > $(LOG_DIR)/eqcheck_netlist.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '$(EQUIV_X_FINDINGS)' $(EQCHECK_DIR)/in/ref.findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))]"; \
	  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "reset: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIV_RESETS))))}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; echo "eqcheck exit $$status"; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)

# A DEF of a stage for the open tools, which can't read this database, and its picture
LAYOUT_STAGE ?= 3_place
.PHONY: do-layout-def do-layout-image
do-layout-def:
	ODB_FILE=$(RESULTS_DIR)/$(LAYOUT_STAGE).odb DEF_FILE=$(RESULTS_DIR)/$(LAYOUT_STAGE).def \
	  $(OPENROAD_CMD) -no_splash $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/$(LAYOUT_STAGE)_def.log 2>&1
do-layout-image: do-layout-def
	IMAGE_DEF=$(RESULTS_DIR)/$(LAYOUT_STAGE).def IMAGE_FILE=$(or $(IMAGE_FILE),$(REPORTS_DIR)/$(LAYOUT_STAGE).png) \
	IMAGE_RESOLUTION=$(or $(IMAGE_RESOLUTION),0.1) IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOOLS_DIR)/layout_image.tcl > $(LOG_DIR)/$(LAYOUT_STAGE)_image.log 2>&1

# Placement gate of CI: the constraints match the design and time every
# endpoint, macros are legal and every supply pin is joined. The script prints
# CHECK lines, and the timer's warnings of unmatched objects count as failures.
CHECK_STAGE ?= 3_3_place_gp
.PHONY: do-place-checks
do-place-checks:
	CHECK_DB=$(RESULTS_DIR)/$(CHECK_STAGE).odb CHECK_SDC=$(SDC_FILE) \
	CHECK_LIBS="$(LIB_FILES)" CHECK_SUPPLIES="VDD VSS" \
	  $(OPENROAD_CMD) -no_splash $(PLACE_CHECKS_SCRIPT) > $(LOG_DIR)/place_checks.log 2>&1
	grep -E '^CHECK|unconstrained|not found' $(LOG_DIR)/place_checks.log | head -40
	! grep -qE 'CHECK FAIL|not found|There (is|are) [0-9]+ unconstrained' $(LOG_DIR)/place_checks.log
	grep -q '^CHECK failures 0$$' $(LOG_DIR)/place_checks.log

# Abstract of a hardened level for the level above: its LEF, and one timing
# view a corner. Each view is written in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output, and from
# the final SDC without its driving cells, whose delay would otherwise count
# in every arc. The level's ABSTRACT_TCL does the writing.
ABSTRACT_DIR = $(WORK_HOME)/abstract
ABSTRACT_CORNERS ?= slow fast typical
ABSTRACT_STAGE ?= 6_final
abstract_libs_slow = $(SLOW_LIB_FILES)
abstract_libs_fast = $(FAST_LIB_FILES)
abstract_libs_typical = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
.PHONY: do-abstract
do-abstract:
	mkdir -p $(ABSTRACT_DIR) $(LOG_DIR)
	grep -v '^set_driving_cell' $(RESULTS_DIR)/$(ABSTRACT_STAGE).sdc > $(ABSTRACT_DIR)/$(DESIGN_NAME).sdc
	$(foreach corner,$(ABSTRACT_CORNERS),\
	  ABSTRACT_CORNER=$(corner) ABSTRACT_CORNERS="$(ABSTRACT_CORNERS)" ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  ABSTRACT_LIBS="$(abstract_libs_$(corner))" ABSTRACT_OUT=$(ABSTRACT_DIR) \
	  $(OPENROAD_CMD) -no_splash $(ABSTRACT_TCL) > $(LOG_DIR)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/abstract_$(corner).log; exit 1; };)
	ls -l $(ABSTRACT_DIR)

# A module that an ECO adds, synthesized alone with the level's libraries
STAGE_DIR ?= $(WORK_HOME)/stage
.PHONY: do-stage-synth
do-stage-synth:
	mkdir -p $(STAGE_DIR) $(LOG_DIR)
	STAGE_OUT=$(STAGE_DIR) gatesyn --run-record $(STAGE_DIR)/$(STAGE_TOP).run.json $(TOOLS_DIR)/stage_synth.tcl \
	  > $(LOG_DIR)/stage_synth_$(STAGE_TOP).log 2>&1 || { tail -40 $(LOG_DIR)/stage_synth_$(STAGE_TOP).log; exit 1; }

# An ECO on a routed database: the level's ECO_TCL edits a copy of the final
# database of ECO_START and saves 6_1_fill, from which the flow's last steps
# write the final database, netlist, parasitics and GDS. Those steps take the
# final SDC from the routed stage's.
.PHONY: do-eco
do-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	cp $(ECO_START)/6_final.odb $(RESULTS_DIR)/6_0_reva.odb
	cp $(ECO_START)/6_final.sdc $(RESULTS_DIR)/6_0_reva.sdc
	$(OPENROAD_CMD) -no_splash $(ECO_TCL) > $(LOG_DIR)/6_0_eco.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/6_0_eco.log; exit 1; }
	cp $(RESULTS_DIR)/6_1_fill.sdc $(RESULTS_DIR)/5_route.sdc

# Setup endpoints of a stage under a slack at the slow corner, in func, for
# the placed timing records: SLACK_STAGE names the stage, SLACK_SPEF the
# parasitics of a routed one (else wires are estimated from the placement),
# and SLACK_OUT the list.
SLACK_STAGE ?= 3_place
SLACK_MAX_PS ?= 52
.PHONY: do-slack-list
do-slack-list:
	mkdir -p $(dir $(SLACK_OUT))
	SLACK_DB=$(RESULTS_DIR)/$(SLACK_STAGE).odb SLACK_LIBS="$(SLOW_LIB_FILES)" SLACK_SDC=$(SDC_FILE) \
	SLACK_SPEF=$(SLACK_SPEF) SLACK_BLOCKS="$(SLACK_BLOCKS)" SLACK_RC=$(or $(LAYER_PARASITICS_FILE),$(PLATFORM_DIR)/setRC.tcl) \
	SLACK_MAX_PS=$(SLACK_MAX_PS) SLACK_OUT=$(SLACK_OUT) \
	  $(OPENROAD_CMD) -no_splash $(SLACK_SCRIPT) > $(LOG_DIR)/slack_list_$(SLACK_STAGE).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/slack_list_$(SLACK_STAGE).log; exit 1; }
	tail -1 $(LOG_DIR)/slack_list_$(SLACK_STAGE).log
