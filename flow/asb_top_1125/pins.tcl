# Pins of the speed grade by interface and side: Rev B's, from the first
# floorplan

source [file join $::env(ASB_TOP_FLOW) geometry.tcl]

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set core_bottom [lindex $asb::core 1]
set south_top [lindex $asb::keepout 1]
set middle [expr {$asb::die_width / 2}]

# Clock at the middle of the south edge
set clock_x [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.288} -force_to_die_boundary

# West, in the south spine: force return and position export
set_io_pin_constraint -region left:$core_bottom-$south_top \
  -pin_names [port_names {frc* pos_*}]

# North, west half: migration, in the network team's order
# The pin table lists the pins from west to east, inputs then outputs. Each
# group is laid from its east end westwards on every fourth M5 track, clear
# of the M5 straps, the outputs ending ASB_MIG_PINS_EAST um from the west edge
# and the inputs ASB_MIG_GROUP_GAP um west of the outputs.
set order {}
set table [open $::env(ASB_MIG_PIN_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "index*" $line]} {
    continue
  }
  lassign [split $line "\t"] index edge layer group pin
  if {$edge ne "north" || $layer ne "M5"} {
    utl::error FLW 940 "pin table row $index: $pin on $edge $layer, not north M5"
  }
  dict lappend order $group $pin
}
close $table

set die_top [expr {double([[$asb::block getDieArea] yMax]) / $asb::dbu}]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$asb::block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && double([$box yMax]) / $asb::dbu > $die_top - 2} {
        lappend straps [list [expr {double([$box xMin]) / $asb::dbu}] [expr {double([$box xMax]) / $asb::dbu}]]
      }
    }
  }
}
proc clear_of_straps {x straps} {
  foreach strap $straps {
    if {$x > [lindex $strap 0] - 0.1 && $x < [lindex $strap 1] + 0.1} {
      return 0
    }
  }
  return 1
}

set east_end $::env(ASB_MIG_PINS_EAST)
foreach group [lreverse [dict keys $order]] {
  set x [expr {0.012 + 0.048 * floor(($east_end - 0.012) / 0.048)}]
  foreach name [lreverse [dict get $order $group]] {
    while {![clear_of_straps $x $straps]} {
      set x [expr {$x - 0.048}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.288} -force_to_die_boundary
    set west_end $x
    set x [expr {$x - 4 * 0.048}]
  }
  utl::info FLW 941 [format "migration %s pins from x = %.3f to %.3f um" $group $west_end $east_end]
  set east_end [expr {$west_end - $::env(ASB_MIG_GROUP_GAP)}]
}

# South, around the middle: AHB-Lite, step control, fabric clock, resets and test controls
set control_west [expr {$middle - 60}]
set control_east [expr {$middle + 60}]
set_io_pin_constraint -region bottom:$control_west-$control_east \
  -pin_names [port_names {ahb_* step_* fab_clk fab_rst_n scan_en test_mode}]

# The core reset forces the valid and ready outputs of every side low, and the
# migration pins in the north-west are the farthest of them, so its pin takes
# the west end of the control window.
set reset_x [expr {0.012 + 0.048 * round(($control_west + 2 - 0.012) / 0.048)}]
place_pin -pin_name core_rst_n -layer M5 -location [list $reset_x 0] -pin_size {0.024 0.288} -force_to_die_boundary

# South, anywhere: scan chains
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_in* scan_out*}]
