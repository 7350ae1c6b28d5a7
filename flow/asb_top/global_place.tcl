# Start of global placement with the pins

source [file join [file dirname [info script]] .. asb_slice dont_use.tcl]

source [file join [file dirname [info script]] north_fence.tcl]
source [file join [file dirname [info script]] port_resets.tcl]

# The flow starts this placement with every cell at the middle of the die,
# which lies over the row of slices, and the cells pushed out of the row land
# in either spine. Whole port queues crossed to the north spine that way. We
# start instead from the placement without pins, which already keeps each
# unit in the spine of its pins. The placement runs inside the fences of the
# north spine, with the port reset synchronizers held for their pins, and
# without its own buffering, which would add cells that no fence holds. The
# repairs after it buffer the nets.
rename global_placement global_placement_from_middle
proc global_placement {args} {
  set args [lsearch -all -inline -not -exact $args -force_center_initial_place]
  asb::fence_north
  asb::hold_port_resets
  set thinned [asb::thin_south_middle]
  global_placement_from_middle -skip_initial_place -keep_resize_below_overflow 0 {*}$args
  odb::dbBlockage_destroy $thinned
  asb::free_port_resets
  asb::release_north
}

# Middle of the south spine
# The register block sits there under its pins and talks to all four slices,
# and its wires crowded the spine's horizontal layers at the mouth of the
# middle channel. Global placement holds cells there to half the rows. The
# blockage goes again before legalization, whose check takes the taps under
# it for faults.
proc asb::thin_south_middle {} {
  set blockage [odb::dbBlockage_create $asb::block \
    [expr {round(([lindex $asb::slice_x 1] + $asb::slice_width - 20) * $asb::dbu)}] \
    [expr {round([lindex $asb::core 1] * $asb::dbu)}] \
    [expr {round(([lindex $asb::slice_x 2] + 20) * $asb::dbu)}] \
    [expr {round($asb::slice_y * $asb::dbu)}]]
  $blockage setMaxDensity 50
  return $blockage
}
