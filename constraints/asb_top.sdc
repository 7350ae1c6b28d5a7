# asb_top timing constraints, in ps and fF

# Sign-off names the mode. The layout flow runs without one and takes func.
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

# Fabric clock
if {$mode eq "shift"} {
  set fab_period 10000
  set fab_setup_uncertainty 300
} else {
  set fab_period 2500
  set fab_setup_uncertainty 75
}
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup $fab_setup_uncertainty [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging macros have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Test controls
if {$in_flow} {
  # Both are static while a mode lasts. In the flow the scan enable stays
  # free, so that shift paths are timed and repaired too, and takes a bound of
  # one scan shift period in place of a budget, with no hold check, so that its
  # tree doesn't compete with functional paths.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  # test_mode only turns the reset synchronizers into wires for scan. Left
  # free, it joined each reset pin to the reset logic of every register under
  # the functional bound of the reset, a path that neither mode has, so the
  # flow holds it at its functional value. Sign-off times the bypass in shift.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Each sign-off mode holds the scan enable and reset bypass at its own value.
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Functional ports
# In func every interface takes its budget, a share of its clock's period.
# The layout flow repairs core_clk input hold against the mean arrival over
# the slices' registers too, which their views hide and which came earlier
# than the top's own. It sets that lead as ::input_hold_lead; sign-off and
# flat timing leave it unset.
proc port_budget {mode inputs outputs outside share period} {
  set lead 0
  if {[info exists ::input_hold_lead] && [lindex $outside 1] eq "core_clk"} {
    set lead $::input_hold_lead
  }
  if {$mode eq "func"} {
    set_input_delay {*}$outside -max [expr {$share * $period}] $inputs
    set_input_delay {*}$outside -min [expr {-$lead}] $inputs
    set_output_delay {*}$outside -max [expr {$share * $period}] $outputs
    set_output_delay {*}$outside -min 0 $outputs
  } else {
    # In scan shift the ports carry nothing that is captured, and the
    # specification gives them no budget, so they take a bound of one shift
    # period instead, with no hold check.
    set_max_delay $period -ignore_clock_latency -from $inputs
    set_false_path -hold -from $inputs
    set_max_delay $period -ignore_clock_latency -to $outputs
    set_false_path -hold -to $outputs
  }
}

# Force return
set force_share 0.40
port_budget $mode [get_ports {frc*_valid frc*_data[*]}] [get_ports {frc*_ready}] \
  $core_outside $force_share $core_period

# Position export
set export_share 0.40
port_budget $mode [get_ports {pos_ready}] [get_ports {pos_valid pos_data[*]}] \
  $core_outside $export_share $core_period

# Migration in and out
set migration_share 0.45
port_budget $mode [get_ports {mig_in_valid mig_in_data[*] mig_out_ready mig_out_credit}] \
  [get_ports {mig_in_ready mig_in_credit mig_out_valid mig_out_data[*]}] \
  $core_outside $migration_share $core_period

# Step control
set step_share 0.35
port_budget $mode [get_ports {step_start_valid step_done_ready}] [get_ports {step_start_ready step_done_valid}] \
  $core_outside $step_share $core_period

# AHB-Lite
port_budget $mode \
  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}] \
  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}] \
  $fab_outside 0.45 $fab_period

# Energy totals
# The register block adds up the slices' energy sums only as step done rises,
# which the scheduler holds at least four cycles behind the end of the update,
# when the sums last change. The register block asserts this in simulation.
set_multicycle_path 5 -setup -through [get_pins {u_slice*/energy_sum*}]
set_multicycle_path 4 -hold -through [get_pins {u_slice*/energy_sum*}]

# Scan ports
# The specification gives the scan ports no budget. The chip's test controller
# drives and samples them slowly, so each takes a bound of one period of its
# chain's clock, with no hold check. Chain 10 is the top's fabric-domain chain,
# and every other chain runs on the core clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency \
  -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_max_delay $fab_period -ignore_clock_latency -to [get_ports {scan_out[10]}]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Both resets are asserted asynchronously and released through synchronizers,
# so they take a bound of one period of the clock they reach instead of a
# budget, and no hold check. The core reset also has a synchronizer in the
# fabric domain, where AHB-Lite answers ERROR while the core is in reset. The
# slave takes both resets' assertion through one more synchronizer before it
# acts on it, so none of its decisions sees a reset's fall unsynchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fab_clk]
set_false_path -hold -from [get_ports core_rst_n]
# The valid and ready outputs also fall straight from the reset pin, through
# the clear of their ports' synchronizer. The timer follows no path through a
# flop's clear, and in the functional mode the synchronizers' scan bypass is
# cut off by test_mode, so these falls take no bound of their own.

# The fabric reset only reaches the AHB-Lite side, so its bound is a fabric period.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Core and fabric crossing
# The register block crosses by a request and acknowledge handshake through
# synchronizers of two flops (request) and three (acknowledge), and the
# address, write data and read data stay unchanged until the far side has
# taken them. The slave's copy of the core reset crosses back to the core
# side through two flops. The request's data are taken two fabric cycles before its toggle. We bound every path between the
# clocks to one core period, well inside the two synchronizer cycles, and
# check no hold across the handshake because its data never change while
# they are sampled.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold across the handshake is cut for the reason above.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
