# Scan chains, stitched by location after the first global placement

source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {12 * 0.27 * $dbu}]

# Two chains of equal length
# The slice has one clock. Chain 0 takes the western half of the flops and
# chain 1 the eastern. Each runs north through the western part of its half and
# back south through the eastern part, so that both its ends lie near the scan
# pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [flop_centre $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set chain_index 0
foreach chain $chains {
  stitch_chain $block $dbu $chain_index [loop_order $chain $band_height]
  incr chain_index
}
