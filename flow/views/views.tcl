# Hand-off views of the routed top, one view a session

set step $::env(VIEWS_STEP)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_OUT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The slice's master in the database must be the hand-off view of the slice,
# since the top's model and abstract are only as true as it is.
set lef [open $::env(VIEWS_SLICE_LEF)]
set text [read $lef]
close $lef
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
set slice [[ord::get_db] findMaster asb_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pins [regexp -all -line {^\s*PIN\s} $text]
if {$slice eq "NULL"
    || abs([$slice getWidth] - round($width * $dbu)) > 0
    || abs([$slice getHeight] - round($height * $dbu)) > 0
    || [llength [$slice getMTerms]] != $pins} {
  utl::error FLW 941 "asb_slice in $::env(VIEWS_DB) differs from $::env(VIEWS_SLICE_LEF)"
}
utl::info FLW 942 [format "asb_slice: %g x %g um, %d pins, as in its view" $width $height $pins]

# Abstract
if {$step eq "lef"} {
  write_abstract_lef {*}$::env(VIEWS_LEF_OPTIONS) $out
  exit
}

# Constraints of a mode, set as sign-off sets them, on the extracted wires
# and the built tree
read_spef $::env(VIEWS_SPEF)
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$step eq "sdc"} {
  write_sdc $out
  exit
}

# Timing model of one corner
# The loads that the constraints set after the parasitics are timed right
# only once the parasitics are read again.
read_spef $::env(VIEWS_SPEF)
# The model would carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) $out
