# Start of the floorplan: the outline, and the cells its repair may use

source [file join [file dirname [info script]] geometry.tcl]

# Die and core, sized from the slice's abstract
set ::env(DIE_AREA) $asb::die
set ::env(CORE_AREA) $asb::core
utl::info FLW 904 "die [format %.3f $asb::die_width] x [format %.3f $asb::die_height] um from a slice of [format %.3f $asb::slice_width] x [format %.3f $asb::slice_height] um"

# Cells
# The flow applies its list of unused cells from global placement on, but the
# floorplan's timing repair runs before that and swapped nine in ten LVT flops
# for RVT ones, so the list is applied here too, with the slice's own, which
# keeps every flop and clock gate LVT.
source [file join [file dirname [info script]] .. asb_slice dont_use.tcl]
