# Scan chains in the order of the clock tree's leaves
# The chains were stitched by place before the tree existed, and nearly every
# hop ran between two leaf nets, whose skew then cost a hold buffer or two on
# that hop. Each chain keeps its ends and its flops, and now takes the flops
# of one leaf net one after another, nearest first, with the leaves in the
# order in which the old chain first reached them.

source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The scan flop whose SI hangs on a net, through buffers and the inverter pairs
# of placement repair; empty at the end of the chain
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$pin isInputSignal] && [is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Flops of one leaf from the nearest to a point onwards, each time to the
# nearest one left
proc nearest_path {flops x y} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    for {set k 0} {$k < [llength $flops]} {incr k} {
      lassign [[lindex $flops $k] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    lassign [$flop getLocation] x y
  }
  return $path
}

proc hop_length {flops} {
  set length 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    lassign [[lindex $flops [expr {$k - 1}]] getLocation] x0 y0
    lassign [[lindex $flops $k] getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

set chain_index 0
while {[set port [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  # the chain as stitched
  set flops {}
  set net [$port getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  # a chain that only passes through a partition
  if {[llength $flops] == 0} {
    incr chain_index
    continue
  }
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set last_net [[[lindex $flops end] findITerm QN] getNet]

  # flops grouped by leaf net, leaves in order of first visit
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  lassign [[lindex $flops 0] getLocation] x y
  foreach leaf_flops [dict values $leaves] {
    lappend order {*}[nearest_path $leaf_flops $x $y]
    lassign [[lindex $order end] getLocation] x y
  }
  set order [keep_synchronizers $order]

  # new hops
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan output, or the port buffer in front of it, moves to the new last flop.
  set chain_out [$block findBTerm "scan_out\[$chain_index\]"]
  set net [$chain_out getNet]
  while {$net ne $last_net} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set chain_out [[$pin getInst] findITerm A]
      }
    }
    set net [$chain_out getNet]
  }
  $chain_out disconnect
  $chain_out connect $previous

  utl::info FLW 912 [format "scan chain %d: %d flops on %d leaf nets, hops %.0f um before and %.0f um after" \
    $chain_index [llength $flops] [dict size $leaves] \
    [expr {double([hop_length $flops]) / $dbu}] [expr {double([hop_length $order]) / $dbu}]]
  incr chain_index
}

# Buffers and inverters of the old hops that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}
utl::info FLW 913 "$removed buffers of the old scan hops removed"
