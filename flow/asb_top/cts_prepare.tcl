# Before the clock tree

source [file join [file dirname [info script]] .. asb_slice dont_use.tcl]
source [file join [file dirname [info script]] .. common macro_clocks.tcl]

# The staging macros join the register tree after it is built. The slices stay
# on the tree, which balances them by the insertion delay of their views.
set ::macro_clock_pins [take_macro_clocks [ord::get_db_block] core_clk fakeram7_64x256]
