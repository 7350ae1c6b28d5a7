# After the clock tree: scan order, macro clocks, port budgets, then repair

source [file join [file dirname [info script]] scan_reorder.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gates on the free-running part of the tree
# Walk down from the clock port through buffers alone, so that every net found
# carries the ungated clock.
set clock_gates {}
set nets [list [[$block findBTerm core_clk] getNet]]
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

# Port budgets follow the tree
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Macro clocks on the register tree
# Each macro is fed from the clock input of the nearest clock gate, never
# through a gate, by a short chain of buffers beside its clock pins. Buffers
# are added until the macro is clocked within half a buffer of the registers'
# mean arrival at the slow corner.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

set aim [mean_clock_arrival core_clk slow]
set by_macro {}
foreach entry $::macro_clock_pins {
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
  set arrival [slow_arrival [lindex $pins 0]]
  for {set stage 0} {$stage < 8} {incr stage} {
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_macro_${macro_index}_$stage -net_name clknet_macro_${macro_index}_$stage
    estimate_parasitics -placement
    set before $arrival
    set arrival [slow_arrival [lindex $pins 0]]
    if {$aim - $arrival < ($arrival - $before) / 2} {
      break
    }
  }
  utl::info FLW 911 [format "%s clocked from %s through %d buffers, %.1f ps against a mean of %.1f ps" \
    $inst_name [$nearest getName] [expr {$stage + 1}] $arrival $aim]
  incr macro_index
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup and hold at both corners, then legal places for the new cells
# The platform bars the hold buffers (HB*xp67) with its other small cells, and
# without them hold repair padded short paths with two plain buffers where one
# of these serves.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
