# Timing repair on the routed design
# The repairs before routing work on estimated wires, and hold repair there
# padded a few port paths that the extracted wires then made too slow. The
# last misses of both corners are mended on the extracted design, with the
# wires of changed cells routed again.
source [file join [file dirname [info script]] .. flow asb_slice dont_use.tcl]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)]
