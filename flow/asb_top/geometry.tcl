# Floorplan geometry of asb_top, derived from the slice's abstract

namespace eval asb {}

set asb::block [ord::get_db_block]
set asb::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Slice size
set slice_master [[ord::get_db] findMaster asb_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 901 "the asb_slice abstract is not loaded"
}
set asb::slice_width [expr {double([$slice_master getWidth]) / $asb::dbu}]
set asb::slice_height [expr {double([$slice_master getHeight]) / $asb::dbu}]

# Grids
# Slice origins sit on a 0.432 um grid in x, which holds the M3 and M5 tracks
# and the cell sites alike, so that every slice pin lands on a top-level track.
set asb::x_grid 0.432
set asb::row_height 0.27
set asb::aspect 1.25
set asb::core_margin 1.08

# Die
# The spines take their planned heights and the die widens to 5:4. Where the
# row of slices is wider than that allows, the die grows and the extra height
# goes to the south spine, which carries the most wires.
set asb::channel $::env(ASB_CHANNEL)
set asb::south_spine $::env(ASB_SOUTH_SPINE)
set asb::north_spine $::env(ASB_NORTH_SPINE)
set row_width [expr {4 * $asb::slice_width + 3 * $asb::channel}]
set min_width [expr {$row_width + 2 * $::env(ASB_EDGE)}]
set die_height [expr {$asb::south_spine + $asb::slice_height + $asb::north_spine}]
if {$min_width > $asb::aspect * $die_height} {
  set asb::south_spine [expr {$asb::south_spine + $min_width / $asb::aspect - $die_height}]
  set die_height [expr {$min_width / $asb::aspect}]
}
set rows [expr {int(ceil(($die_height - 2 * $asb::core_margin) / $asb::row_height))}]
set asb::die_height [expr {$rows * $asb::row_height + 2 * $asb::core_margin}]
set sites [expr {int(round(($asb::aspect * $asb::die_height - 2 * $asb::core_margin) / 0.054))}]
set asb::die_width [expr {$sites * 0.054 + 2 * $asb::core_margin}]
set asb::die [list 0 0 $asb::die_width $asb::die_height]
set asb::core [list $asb::core_margin $asb::core_margin \
  [expr {$asb::die_width - $asb::core_margin}] [expr {$asb::die_height - $asb::core_margin}]]

# Row of slices, west to east
set asb::slice_y [expr {$asb::core_margin \
  + round(($asb::south_spine - $asb::core_margin) / $asb::row_height) * $asb::row_height}]
set asb::slice_top [expr {$asb::slice_y + $asb::slice_height}]
set first_x [expr {($asb::die_width - $row_width) / 2}]
set asb::slice_x {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$first_x + $index * ($asb::slice_width + $asb::channel)}]
  lappend asb::slice_x [expr {round($x / $asb::x_grid) * $asb::x_grid}]
}

# Staging macros, back to back in the middle of the north spine
# Their tops stand flush with the core, and their M4 pins face away from each
# other, into the spine logic on either side.
set staging_master [[ord::get_db] findMaster fakeram7_64x256]
set asb::staging_width [expr {double([$staging_master getWidth]) / $asb::dbu}]
set asb::staging_height [expr {double([$staging_master getHeight]) / $asb::dbu}]
set asb::staging_y [expr {floor(([lindex $asb::core 3] - $asb::staging_height) / 0.048) * 0.048}]
set middle [expr {round($asb::die_width / 2 / $asb::x_grid) * $asb::x_grid}]
set asb::staging_x [list [expr {$middle - $asb::staging_width}] $middle]
set asb::staging_orient {R0 MY}

# Keep-out over the row of slices, channels included
set asb::halo $::env(ASB_HALO)
set asb::keepout [list [lindex $asb::core 0] [expr {$asb::slice_y - $asb::halo}] \
  [lindex $asb::core 2] [expr {$asb::slice_top + $asb::halo}]]
