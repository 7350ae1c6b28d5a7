# Before the clock tree
source [file join [file dirname [info script]] dont_use.tcl]

source [file join [file dirname [info script]] .. common macro_clocks.tcl]

# The SRAMs and register files join the register tree after it is built.
set ::macro_clock_pins [take_macro_clocks [ord::get_db_block] core_clk *]
