# Rows and taps of the spines

source [file join [file dirname [info script]] geometry.tcl]

# No rows under the slices or in their channels
set keepout_bottom [expr {int(round([lindex $asb::keepout 1] * $asb::dbu))}]
set keepout_top [expr {int(round([lindex $asb::keepout 3] * $asb::dbu))}]
set row_height [expr {int(round($asb::row_height * $asb::dbu))}]
foreach row [$asb::block getRows] {
  set bottom [lindex [$row getOrigin] 1]
  if {$bottom + $row_height > $keepout_bottom && $bottom < $keepout_top} {
    odb::dbRow_destroy $row
  }
}

# Taps, with the rows cut back around the staging macros
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
