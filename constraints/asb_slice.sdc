# asb_slice timing constraints, in ps and fF

# Sign-off names the mode. The layout flow runs without one and takes func,
# with scan_en and test_mode left free so that shift paths are timed too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set in_flow [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

# Core clock
if {$mode eq "shift"} {
  set core_period 10000
  set core_setup_uncertainty 300
} elseif {[info exists ::asb_grade_core_period]} {
  # A speed grade's constraints set its period and setup uncertainty, in ps,
  # before they read this file.
  set core_period $::asb_grade_core_period
  set core_setup_uncertainty $::asb_grade_core_setup_uncertainty
} else {
  set core_period 941
  set core_setup_uncertainty 28.3
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs and register files have a typical view only, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Test controls
if {!$in_flow} {
  # Each sign-off mode holds the scan enable and the test mode at its own value.
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every slice port is driven by, or captured in, a register of asb_top that can
# stand a whole spine away, so the outside and the inside of each port path
# get half of the period each.
set slice_outside [expr {0.50 * $core_period}]

# Force lanes and consume holds
set lane_inputs [get_ports {lane_data[*] acc_sel[*]}]
set lane_outputs [get_ports {acc_hold[*]}]
set_input_delay {*}$outside -max $slice_outside $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $slice_outside $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Update control
set update_inputs [get_ports {rst_n upd_start upd_due[*]}]
set update_outputs [get_ports {init_busy upd_busy ins_busy}]
set_input_delay {*}$outside -max $slice_outside $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max $slice_outside $update_outputs
set_output_delay {*}$outside -min 0 $update_outputs

# Export beats
set export_inputs [get_ports {px_ready}]
set export_outputs [get_ports {px_valid px_data[*] px_last}]
set_input_delay {*}$outside -max $slice_outside $export_inputs
set_input_delay {*}$outside -min 0 $export_inputs
set_output_delay {*}$outside -max $slice_outside $export_outputs
set_output_delay {*}$outside -min 0 $export_outputs

# Insert and leaving beats
set migration_inputs [get_ports {mi_valid mi_data[*] mi_last mo_ready}]
set migration_outputs [get_ports {mi_ready mo_valid mo_data[*] mo_last}]
set_input_delay {*}$outside -max $slice_outside $migration_inputs
set_input_delay {*}$outside -min 0 $migration_inputs
set_output_delay {*}$outside -max $slice_outside $migration_outputs
set_output_delay {*}$outside -min 0 $migration_outputs

# Configuration writes and status
set status_inputs [get_ports {slice_id[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set status_outputs [get_ports {frc_error atom_count[*] left_count[*] energy_sum[*]}]
set_input_delay {*}$outside -max $slice_outside $status_inputs
set_input_delay {*}$outside -min 0 $status_inputs
set_output_delay {*}$outside -max $slice_outside $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan chains and test controls
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $slice_outside $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $slice_outside $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
