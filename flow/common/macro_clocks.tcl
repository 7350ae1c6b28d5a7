# Macro clock pins off the tree builder's hands, and back on the register tree

# Before the tree: the clock pins of the named macros leave the clock net, so
# that the tree builder doesn't put the macros on a tree of their own, clocked
# well apart from the registers that feed them.
proc take_macro_clocks {block clock_port masters} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set taken {}
  foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $masters [$master getName]]} {
      lappend taken [list [$inst getName] [[$pin getMTerm] getName]]
      $pin disconnect
    }
  }
  utl::info FLW 910 "[llength $taken] macro clock pins taken off $clock_port"
  return $taken
}

# Clock gates on the free-running part of the tree
# Walk down from the clock port through buffers alone, so that every net found
# carries the ungated clock.
proc free_clock_gates {block clock_port} {
  set clock_gates {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name]} {
        lappend clock_gates $inst
      }
    }
  }
  return $clock_gates
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slow_arrival {clock pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
  expr {($early + $late) / 2}
}

# After the tree: each macro is fed from the clock input of the nearest clock
# gate, never through a gate, by a short chain of buffers beside its clock
# pins. Buffers are added until the macro is clocked within half a buffer of
# the registers' mean arrival at the slow corner.
proc hang_macro_clocks {block clock macro_clock_pins clock_gates buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set aim [mean_clock_arrival $clock slow]
  set by_macro {}
  foreach entry $macro_clock_pins {
    dict lappend by_macro [lindex $entry 0] [lindex $entry 1]
  }
  set macro_index 0
  dict for {inst_name pin_names} $by_macro {
    set macro [$block findInst $inst_name]
    lassign [box_centre [[$macro findITerm [lindex $pin_names 0]] getBBox]] pin_x pin_y
    lassign [box_centre [$macro getBBox]] macro_x macro_y

    set nearest ""
    set best 0
    foreach gate $clock_gates {
      lassign [$gate getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $gate
        set best $distance
      }
    }
    set feed [[$nearest findITerm CLK] getNet]
    foreach pin_name $pin_names {
      [$macro findITerm $pin_name] connect $feed
    }

    # clear of the halo, on the side the pins face
    set offset [expr {3.0 + ($pin_x > $macro_x ? 0 : 1.0)}]
    set x [expr {double($pin_x) / $dbu + ($pin_x > $macro_x ? $offset : -$offset)}]
    set y [expr {double($pin_y) / $dbu}]
    set pins [get_pins [lmap pin_name $pin_names { string cat $inst_name / $pin_name }]]
    estimate_parasitics -placement
    set arrival [slow_arrival $clock [lindex $pins 0]]
    for {set stage 0} {$stage < 8} {incr stage} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_macro_${macro_index}_$stage -net_name clknet_macro_${macro_index}_$stage
      estimate_parasitics -placement
      set before $arrival
      set arrival [slow_arrival $clock [lindex $pins 0]]
      if {$aim - $arrival < ($arrival - $before) / 2} {
        break
      }
    }
    utl::info FLW 911 [format "%s clocked from %s through %d buffers, %.1f ps against a mean of %.1f ps" \
      $inst_name [$nearest getName] [expr {$stage + 1}] $arrival $aim]
    incr macro_index
  }
}
