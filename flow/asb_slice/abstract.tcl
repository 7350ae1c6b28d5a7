# Views of the routed slice for asb_top, one corner a session

set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(ABSTRACT_OUT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
# The routed stage gives extracted wires and a built tree. An earlier stage,
# which only CI's early check of the top reads, gets estimated wires.
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $out/$design.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model would carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Mean insertion delay from the clock pin to the registers, and their count
# The model gives only the shortest and longest clock path. The top needs the
# mean, with its own registers', for the reference of its port budgets.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set sinks [lindex [dict values [::clock_arrival::sinks core_clk]] 0]
  set insertion [::clock_arrival::mean $sinks]
  set record [open $out/${design}_insertion_$corner.tcl w]
  puts $record "set ::slice_insertion($corner) $insertion"
  puts $record "set ::slice_registers [dict size $sinks]"
  close $record
  utl::info FLW 932 [format "%d registers, mean insertion delay %.1f ps at the %s corner" \
    [dict size $sinks] $insertion $corner]
}

# One LEF serves every corner. Each routing layer that the slice uses is an
# obstruction over the whole outline, and the supply pins stay on M6. The
# pins' layer then takes the real shapes along the edges with pins, from a
# second abstract, so that the top can reach the pins.
if {$corner eq [lindex $::env(ABSTRACT_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_abstract_lef -bloat_factor 0 $out/${design}_edges.lef
  exec python3 [file join [file dirname [info script]] abstract_pins.py] \
    $out/$design.lef $out/${design}_edges.lef >@ stdout
  file delete $out/${design}_edges.lef
}
