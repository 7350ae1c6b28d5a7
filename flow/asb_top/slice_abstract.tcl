# Abstract of asb_slice for the top level, one corner a session

# A session with several corners gives every view the slow clock-to-output,
# which hides hold at the top, so each corner is written by a run of its own.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Libraries of the corner
# Cells come in every flavour that the slice uses. The macros have a typical
# view only, which serves every corner.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L SL R} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Placed or routed slice
read_db $::env(ABSTRACT_DB)

# Constraints without the outside driver
# The timing model would count the clock port's driving cell into every arc.
set sdc_in [open $::env(ABSTRACT_SDC)]
set sdc_out [open $out/asb_slice_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out/asb_slice_$corner.sdc

# Parasitics and clocks
# The stage shows in the database's name as the flow writes it. From the
# clock tree on (4_) the clocks are propagated, and a routed slice (5_ and
# later) is extracted.
source $platform/setRC.tcl
regexp {^(\d)_} [file tail $::env(ABSTRACT_DB)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The model keeps the tree's insertion delay but not a source latency.
set_clock_latency -source 0 [all_clocks]

# Views
# The LEF is the same at every corner, so one run writes it.
write_timing_model -library_name asb_slice_$corner -cell_name asb_slice $out/asb_slice_$corner.lib
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/asb_slice.lef
}
