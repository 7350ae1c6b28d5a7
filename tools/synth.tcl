# Synthesis of one level, run by the flow's make with its variables

set top $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# Slow corner libraries, LVT first, the macros' views last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}

# Cells
source [file join [file dirname [info script]] synth_dont_use.tcl]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# Registers
# Every register of the RTL keeps its own flop and its own polarity, so that the
# sign-off check of the RTL finds it and the equivalence check pairs it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set include_dirs [expr {[info exists ::env(VERILOG_INCLUDE_DIRS)] ? $::env(VERILOG_INCLUDE_DIRS) : {}}]
set read_options {}
foreach dir $include_dirs {
  lappend read_options -include $dir
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend read_options -blackbox $module
}
read_rtl -top $top {*}$read_options {*}$::env(VERILOG_FILES)

# The clock gates are instantiated by hand, and one that the reset holds open
# must not be taken for a wire.
link_design
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Each reset synchronizer's scan bypass is a kit cell in the RTL, and stays
# one, so that the functional mode's constant on test_mode cuts the raw reset
# off at it.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO21x1_ASAP7_75t_L}]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis, with the inner stages kept for the equivalence check
set stages $::env(OBJECTS_DIR)/synth_stages
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# Results
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate -path_count 4 > $::env(REPORTS_DIR)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORTS_DIR)/synth_checks.txt
write_register_record $::env(REPORTS_DIR)/synth_registers.tsv
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
