# After the clock tree: scan order, macro clocks, port budgets, then repair

source [file join [file dirname [info script]] .. asb_slice scan_reorder.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]

set block [ord::get_db_block]
set clock_gates [free_clock_gates $block core_clk]

# Port budgets follow the tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
if {[info exists ::env(PORT_BUDGET_TCL)]} {
  source $::env(PORT_BUDGET_TCL)
}

# Macro clocks on the register tree
hang_macro_clocks $block core_clk $::macro_clock_pins $clock_gates $::env(MACRO_CLOCK_BUFFER)
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Setup and hold at both corners, then legal places for the new cells
# The platform bars the hold buffers (HB*xp67) with its other small cells, and
# without them hold repair padded short paths with two plain buffers where one
# of these serves.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper

# Static ports
# A port that the flow's constraints hold at a constant carries no slew in
# the timer, so nothing sizes its net. Sign-off checks slew in every mode,
# and at the grade's top the test_mode net, which timing repair had split
# behind an INVx1, read 370 ps at the slow corner (limit 320). Such nets are
# repaired for slew and capacitance with the constant lifted.
if {[info exists ::env(STATIC_PORTS)]} {
  foreach port $::env(STATIC_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design
  foreach port $::env(STATIC_PORTS) {
    set_case_analysis 0 [get_ports $port]
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
