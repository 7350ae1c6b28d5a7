# Slices and staging macros, placed by query, and the keep-out over the slices

source [file join [file dirname [info script]] geometry.tcl]

# Slices, west to east in slice order
set slices {}
foreach inst [$asb::block getInsts] {
  if {[[$inst getMaster] getName] eq "asb_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  utl::error FLW 902 "expected four asb_slice instances, found [llength $slices]"
}
foreach name $slices x $asb::slice_x {
  place_macro -macro_name $name -location [list $x $asb::slice_y] -orientation R0 -exact
  [$asb::block findInst $name] setPlacementStatus FIRM
}

# Staging macros
set staging {}
foreach inst [$asb::block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend staging [$inst getName]
  }
}
set staging [lsort -dictionary $staging]
if {[llength $staging] != 2} {
  utl::error FLW 903 "expected two fakeram7_64x256 instances, found [llength $staging]"
}
foreach name $staging x $asb::staging_x orient $asb::staging_orient {
  place_macro -macro_name $name -location [list $x $asb::staging_y] -orientation $orient -exact
  [$asb::block findInst $name] setPlacementStatus FIRM
}

# No top-level cell over the slices or in their channels
create_blockage -region $asb::keepout

# Global placement keeps out of the few rows under the staging macros, between
# the two halves of the migration unit. Cells of both halves crowded into
# them, and legalization then sent the overflow across the row of slices. The
# blockage is soft, so that legalization may still use the rows and their taps
# stay.
set under_west [expr {[lindex $asb::staging_x 0] - $asb::halo}]
set under_east [expr {[lindex $asb::staging_x 1] + $asb::staging_width + $asb::halo}]
create_blockage -region [list $under_west [lindex $asb::keepout 3] $under_east $asb::staging_y] -soft
