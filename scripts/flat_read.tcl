# One corner and mode of a hierarchy read flat: each level's final netlist and
# parasitics, the hardened blocks' under each of their instances

set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# Libraries of the corner, every flavour
set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(FLAT_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Netlists, the top first
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics of the corner, as sign-off extracted them
# CORNER in a file name stands for the sign-off corner (SS or FF).
read_spef [string map [list CORNER $corner_tag] $::env(FLAT_SPEF)]
set blocks {}
foreach {module spef} [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : {}}] {
  foreach inst [get_cells -hierarchical -filter "ref_name == $module"] {
    read_spef -path [get_full_name $inst] [string map [list CORNER $corner_tag] $spef]
    lappend blocks [get_full_name $inst]
  }
}
report_parasitic_annotation -report_unannotated

# Constraints of the top in the mode, with the clock tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The memories have a typical view only. A block's own constraints give them
# the doubled derate, and those constraints are not read here, so it is set
# again for the memories of every level.
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}
