# End of the floorplan: the M7 tracks, the router's settings, then scan flops in place of the plain flops

source [file join [file dirname [info script]] tracks.tcl]
source $::env(LAYOUT_SETTINGS_TCL)

# The slice's swap serves the top as it is. Scan inputs are joined when the
# chains are stitched.
source [file join [file dirname [info script]] .. asb_slice scan_swap.tcl]

