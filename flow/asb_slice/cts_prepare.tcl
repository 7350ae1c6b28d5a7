# Before the clock tree
source [file join [file dirname [info script]] dont_use.tcl]

# The tree builder would put the SRAMs and register files on a macro tree of
# their own, clocked well apart from the registers that feed them, and hold
# repair would then pay for the difference. Their clock pins leave the clock
# net here and join the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::macro_clock_pins {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName]]
    $pin disconnect
  }
}
utl::info FLW 910 "[llength $::macro_clock_pins] macro clock pins taken off core_clk"
