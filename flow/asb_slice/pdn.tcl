# Power grid of the slice

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, followpins and straps, with the supply pins on M6 where asb_top joins
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins

# The M5 pattern is centred on the slice, half a pitch and half a strap pair
# (2.7 + 0.156 um) off the middle. The straps over the west and east macro
# columns then lie alike, and with this outline none straddles a macro edge,
# where no via to the M4 bars would fit.
set block [ord::get_db_block]
set slice_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set m5_offset [expr {fmod($slice_width / 2 - 2.856, 5.4)}]
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Macros, by their M4 supply bars under the M5 straps
# Sign-off draws a macro's whole current from one point of its supply bars, and
# with only the core's straps over them, 5.4 um apart, the register files
# dropped 0.65% there. Straps of their own halve the distance to the nearest
# via.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
