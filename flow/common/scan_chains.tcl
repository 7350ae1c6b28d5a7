# Procedures shared by the scan stitching of both levels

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

# A chain that runs north through the western half of its flops and back
# south through the eastern half, so that both its ends lie at the south edge
proc loop_order {flops band_height} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [flop_centre $inst] 0] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set middle [expr {[llength $flops] / 2}]
  concat \
    [serpentine [lrange $flops 0 [expr {$middle - 1}]] $band_height 1] \
    [serpentine [lrange $flops $middle end] $band_height 0]
}

proc second_stage {flops prefix} {
  foreach inst $flops {
    if {[string first "${prefix}stage2" [$inst getName]] == 0} {
      return $inst
    }
  }
  return ""
}

# A synchronizer's second stage follows its first at once, so that the first
# stage drives nothing else, and no chain ends on a first stage.
proc keep_synchronizers {order} {
  foreach inst $order {
    set name [$inst getName]
    if {![regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix]} {
      continue
    }
    set second [second_stage $order $prefix]
    if {$second eq ""} {
      utl::error FLW 908 "$name has no second stage in its chain"
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
  }
  return $order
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

# SDFH has only QN, so every stage inverts the shifted data.
proc stitch_chain {block dbu chain_index order} {
  set previous [input_net $block "scan_in\[$chain_index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  join_output $block "scan_out\[$chain_index\]" $previous

  set wire 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    lassign [flop_centre [lindex $order [expr {$k - 1}]]] x0 y0
    lassign [flop_centre [lindex $order $k]] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  utl::info FLW 905 [format "scan chain %d: %d flops, about %.0f um between them" \
    $chain_index [llength $order] [expr {double($wire) / $dbu}]]
}
