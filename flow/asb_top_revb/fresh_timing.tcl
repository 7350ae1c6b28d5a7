# Rev B's final top in a fresh session: the routed database, its extracted
# wires, then the constraints, in the order that sign-off keeps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES) -for_timing
source $::env(SDC_FILE)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -group_path_count 3 -format end
set timing_report_name fresh_timing.txt
source $::env(ASB_ROOT)/flow/asb_top_revb/timing_report.tcl
