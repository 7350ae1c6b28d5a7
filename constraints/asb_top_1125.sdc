# asb_top of the 1.125 GHz speed grade: Rev B's constraints at a core clock of
# 888 ps, with 3% of it (26.7 ps) as setup uncertainty. The fabric clock and
# scan shift stay as released.

set ::asb_grade_core_period 888
set ::asb_grade_core_setup_uncertainty 26.7
# The layout flow reads a copy of this file from its results, and names the
# folder of the originals in ASB_CONSTRAINTS.
set constraints [file dirname [info script]]
if {[info exists ::env(ASB_CONSTRAINTS)]} {
  set constraints $::env(ASB_CONSTRAINTS)
}
source [file join $constraints asb_top_revb.sdc]

# Port budgets
# The chip keeps Rev B's outside delay of each port group in ps, since the
# pair pipelines and the neighbouring tiles stand as far away as before, so
# the block takes the whole cut of the period. As shares of 888 ps, rounded
# up: force return 55.2% (490 ps outside), position export 53.0% (471 ps),
# migration 47.7% (424 ps) and step control 37.1% (329 ps). AHB-Lite keeps 45%
# of its 2.5 ns, as set above. The outside driver and load of every port stand
# in the file read above.

# Force return
set force_share 0.552
port_budget $mode [get_ports {frc*_valid frc*_data[*]}] [get_ports {frc*_ready}] \
  $core_outside $force_share $core_period

# Position export
set export_share 0.530
port_budget $mode [get_ports {pos_ready}] [get_ports {pos_valid pos_data[*]}] \
  $core_outside $export_share $core_period

# Migration in and out
set migration_share 0.477
port_budget $mode [get_ports {mig_in_valid mig_in_data[*] mig_out_ready mig_out_credit}] \
  [get_ports {mig_in_ready mig_in_credit mig_out_valid mig_out_data[*]}] \
  $core_outside $migration_share $core_period

# Step control
set step_share 0.371
port_budget $mode [get_ports {step_start_valid step_done_ready}] [get_ports {step_start_ready step_done_valid}] \
  $core_outside $step_share $core_period
