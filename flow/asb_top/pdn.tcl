# Power grid of asb_top

source [file join [file dirname [info script]] geometry.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spines and mesh
# Rails and M5 and M6 straps serve the spines, and an M8 and M9 mesh covers the
# whole die. M6 and M8 both run east-west, so thin M7 straps join them. Each
# is a single M7 wire snapped onto a track that the tile network leaves free.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 2.656 -pitch 5.376 -offset 1.0 \
  -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.6 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.088 -pitch 5.376 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices, fed from M7 at their M6 pins
# Each halo reaches halfway into the channels and out to the core edge, so the
# spine straps stop where the row of slices begins.
set core_west [lindex $asb::core 0]
set core_east [lindex $asb::core 2]
set slices {}
foreach inst [$asb::block getInsts] {
  if {[[$inst getMaster] getName] eq "asb_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
foreach entry [lsort -integer -index 0 $slices] index {0 1 2 3} {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set west [expr {$index == 0 ? double([$box xMin]) / $asb::dbu - $core_west : $asb::channel / 2.0}]
  set east [expr {$index == 3 ? $core_east - double([$box xMax]) / $asb::dbu : $asb::channel / 2.0}]
  # The grid takes a pattern, so the name is matched whole and as written.
  set pattern "^[regsub -all {\W} [$inst getName] {\\&}]\$"
  define_pdn_grid -name slice$index -macro -instances [list $pattern] -voltage_domains CORE \
    -halo [list $west $asb::halo $east $asb::halo]
  add_pdn_connect -grid slice$index -layers {M6 M7} -cut_pitch 0.078
}

# Staging macros, fed from the M5 straps at their M4 pins
define_pdn_grid -name staging -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $asb::halo $asb::halo $asb::halo $asb::halo]
add_pdn_connect -grid staging -layers {M4 M5}
