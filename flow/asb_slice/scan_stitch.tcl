# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {12 * 0.27 * $dbu}]

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one part in bands of twelve rows, left to right and right to left in turn
proc serpentine {flops band_height northwards} {
  set bands {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $x $inst]
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {!$northwards} {
    set band_order [lreverse $band_order]
  }
  set ordered {}
  set eastwards 1
  foreach band $band_order {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastwards} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 1]
    }
    set eastwards [expr {!$eastwards}]
  }
  return $ordered
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell goes, and the port takes the
# chain's last flop.
proc join_output {block port_name net} {
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach pin [$old getITerms] {
      if {[string match TIELO* [[[$pin getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

proc input_net {block port_name} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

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
  set middle [expr {[llength $chain] / 2}]
  set order [concat \
    [serpentine [lrange $chain 0 [expr {$middle - 1}]] $band_height 1] \
    [serpentine [lrange $chain $middle end] $band_height 0]]

  # SDFH has only QN, so every stage inverts the shifted data.
  set previous [input_net $block "scan_in\[$chain_index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  join_output $block "scan_out\[$chain_index\]" $previous

  # length for the log
  set wire 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    lassign [flop_centre [lindex $order [expr {$k - 1}]]] x0 y0
    lassign [flop_centre [lindex $order $k]] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  utl::info FLW 905 [format "scan chain %d: %d flops, about %.0f um between them" \
    $chain_index [llength $order] [expr {double($wire) / $dbu}]]
  incr chain_index
}
