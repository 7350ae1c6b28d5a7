# Start of global placement with the pins

# The flow starts this placement with every cell at the middle of the die,
# which lies over the row of slices, and the cells pushed out of the row land
# in either spine. Whole port queues crossed to the north spine that way. We
# start instead from the placement without pins, which already keeps each
# unit in the spine of its pins.
rename global_placement global_placement_from_middle
proc global_placement {args} {
  set args [lsearch -all -inline -not -exact $args -force_center_initial_place]
  global_placement_from_middle -skip_initial_place {*}$args
}
