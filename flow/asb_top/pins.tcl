# Pins by interface and side

source [file join [file dirname [info script]] geometry.tcl]

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set core_bottom [lindex $asb::core 1]
set core_top [lindex $asb::core 3]
set south_top [lindex $asb::keepout 1]
set north_bottom [lindex $asb::keepout 3]
set middle [expr {$asb::die_width / 2}]

# Clock at the middle of the south edge
set clock_x [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.288} -force_to_die_boundary

# West, in the south spine: force return and position export
set_io_pin_constraint -region left:$core_bottom-$south_top \
  -pin_names [port_names {frc* pos_*}]

# East, in the north spine: migration
# The three outputs that the core reset forces low take the south end of the
# stretch, the nearest point to the reset pin, whose path to them crosses the
# row of slices.
set forced_east {mig_in_ready mig_in_credit mig_out_valid}
set_io_pin_constraint -region right:$north_bottom-[expr {$north_bottom + 4}] -pin_names $forced_east
set_io_pin_constraint -region right:[expr {$north_bottom + 4}]-$core_top \
  -pin_names [lsearch -all -inline -not -regexp [port_names {mig_*}] "^([join $forced_east |])\$"]

# South, around the middle: AHB-Lite, step control, fabric clock, resets and test controls
set control_west [expr {$middle - 60}]
set control_east [expr {$middle + 60}]
set_io_pin_constraint -region bottom:$control_west-$control_east \
  -pin_names [port_names {ahb_* step_* fab_clk fab_rst_n scan_en test_mode}]

# The core reset forces the valid and ready outputs of every side low, and the
# migration pins in the north-east are the farthest of them, so its pin takes
# the east end of the control window.
set reset_x [expr {0.012 + 0.048 * round(($control_east - 2 - 0.012) / 0.048)}]
place_pin -pin_name core_rst_n -layer M5 -location [list $reset_x 0] -pin_size {0.024 0.288} -force_to_die_boundary

# South, anywhere: scan chains
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_in* scan_out*}]
