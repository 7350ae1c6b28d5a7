# Pin sides of the slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

# Free stretch of the top or bottom edge between the macros on it
proc free_stretch {block edge} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set low [$die xMin]
  set high [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set on_edge [expr {$edge eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$on_edge} {
      continue
    }
    if {[$box xMax] <= $middle} {
      set low [expr {max($low, [$box xMax])}]
    } else {
      set high [expr {min($high, [$box xMin])}]
    }
  }
  # one micron clear of the macros' corners
  format "%s:%.3f-%.3f" $edge [expr {double($low) / $dbu + 1}] [expr {double($high) / $dbu - 1}]
}

# Sides by interface
# Insert and leaving beats meet the migration unit in the north spine. Every
# other port (lanes, selects, holds, export beats, update control,
# configuration, status and scan) meets the south spine.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
    continue
  }
  if {[regexp {^(mi|mo)_} $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $north -region [free_stretch $block top]
set_io_pin_constraint -pin_names $south -region [free_stretch $block bottom]

# Clock at the middle of the south edge, where the slice's tree starts
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
