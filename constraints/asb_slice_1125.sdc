# asb_slice of the 1.125 GHz speed grade: the slice's constraints at a core
# clock of 888 ps, with 3% of it (26.7 ps) as setup uncertainty. Every slice
# port keeps half of the period on each side of the boundary (444 ps). Scan
# shift stays at 10 ns.

set ::asb_grade_core_period 888
set ::asb_grade_core_setup_uncertainty 26.7
# The layout flow reads a copy of this file from its results, and names the
# folder of the originals in ASB_CONSTRAINTS.
set constraints [file dirname [info script]]
if {[info exists ::env(ASB_CONSTRAINTS)]} {
  set constraints $::env(ASB_CONSTRAINTS)
}
source [file join $constraints asb_slice.sdc]
