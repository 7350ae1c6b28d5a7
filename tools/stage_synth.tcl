# Synthesis of one module alone, for a block that an ECO adds to a routed level

set top $::env(STAGE_TOP)
set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Cells as in the level's own synthesis
source [file join [file dirname [info script]] synth_dont_use.tcl]
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The module takes its parameters from STAGE_PARAMETERS (NAME=VALUE ...)
set read_options {}
foreach parameter $::env(STAGE_PARAMETERS) {
  lappend read_options -parameter $parameter
}
read_rtl -top $top {*}$read_options $::env(STAGE_FILE)
link_design
read_sdc $::env(STAGE_SDC)
synthesize -effort high

report_cell_usage > $::env(STAGE_OUT)/$top.stat.txt
report_checks -path_count 5 > $::env(STAGE_OUT)/$top.checks.txt
write_register_record $::env(STAGE_OUT)/$top.registers.tsv
write_netlist $::env(STAGE_OUT)/$top.v
