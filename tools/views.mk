# The router's sessions of the hand-off views, at most VIEWS_THREADS threads
# each, with the top's libraries and the slice's views

VIEWS_THREADS ?= 4

views_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_TOOLS)/views_steps.mk \
  DESIGN_CONFIG=$(abspath flow/asb_top/config.mk) WORK_HOME=$(abspath $(VIEWS)/work) \
  ASB_SLICE_ABSTRACT=$(abspath $(SLICE_VIEWS)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(VIEWS_THREADS) \
  VIEWS_TCL=$(abspath flow/views/views.tcl) do-views-session
