# Placement gate of CI: constraints, macros and supplies of a placed level

read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set failures 0

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "CHECK FAIL macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro $name lies outside the core"
    incr failures
  }
  set origin [$inst getLocation]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    puts "CHECK FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box_a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set box_b [[lindex $macros $j] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      puts "CHECK FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "CHECK macros [llength $macros]"

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$open_supplies < 10} {
        puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  incr failures
}
puts "CHECK open_supply_pins $open_supplies"
foreach net $::env(CHECK_SUPPLIES) {
  if {[$block findNet $net] eq "NULL"} {
    puts "CHECK FAIL supply net $net is missing"
    incr failures
  }
}

puts "CHECK failures $failures"
