# asb_top Rev B: Rev A's constraints with the force-return and export budgets
# of Rev B

source [file join [file dirname [info script]] asb_top.sdc]

# Force return
set force_share 0.52
port_budget $mode [get_ports {frc*_valid frc*_data[*]}] [get_ports {frc*_ready}] \
  $core_outside $force_share $core_period

# Position export
set export_share 0.50
port_budget $mode [get_ports {pos_ready}] [get_ports {pos_valid pos_data[*]}] \
  $core_outside $export_share $core_period
