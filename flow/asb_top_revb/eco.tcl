# Rev B of the top by ECO on Rev A's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_reva.odb 6_0_reva.sdc
source $::env(ASB_ROOT)/flow/asb_slice/dont_use.tcl
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Rev B's budgets, from the mean arrival of the frozen tree
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES)
source $::env(SDC_FILE)
source $::env(PORT_BUDGET_TCL)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_edits.txt w]

# Rev A's cells, which stay where they are
set reva_insts {}
foreach inst [$block getInsts] {
  dict set reva_insts [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# Signals by query
# A signal is found from the cell that makes it, through the buffers and
# inverters of its tree, as the net of the wanted polarity whose driver lies
# nearest a given point.
proc buffer_like {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# nets of one signal, each with its polarity (0 true, 1 inverted)
proc signal_nets {net inverted} {
  set found [list [list $net $inverted]]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![buffer_like $inst]} {
      continue
    }
    set out [[output_pin $inst] getNet]
    if {$out ne "NULL"} {
      lappend found {*}[signal_nets $out [expr {$inverted ^ [inverts $inst]}]]
    }
  }
  return $found
}

proc driver_point {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  foreach port [$net getBTerms] {
    return [port_point $port]
  }
  return {0 0}
}

proc nearest_net {candidates x y} {
  set best ""
  set best_distance 0
  foreach net $candidates {
    lassign [driver_point $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# true-polarity net of a register's value, or of a cell's output
proc true_nets {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "no cell $inst_name in Rev A's database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set inverted [expr {$pin_name eq "QN"}]
  lmap entry [signal_nets $net $inverted] {
    if {[lindex $entry 1]} continue
    lindex $entry 0
  }
}

# Names of the stage's cells and nets keep the database's escaped brackets.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Stage netlist
# The stage is synthesized alone. Its cells and nets come in under the
# instance's name, its flops as scan flops of the same drive.
proc read_stage_netlist {file} {
  set text [read [open $file]]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {![regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module input output wire assign}} {
      continue
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin [string trim [string map {"\\" ""} $net]]
    }
    lappend cells [list $master [string trim [string map {"\\" ""} $name]] $pins]
  }
  if {[regexp {\massign\M} $text]} {
    utl::error FLW 961 "$file has assignments, which the ECO does not take"
  }
  return $cells
}

set stage_cells [read_stage_netlist $::env(ECO_STAGE_NETLIST)]
utl::info FLW 962 "[llength $stage_cells] cells in the stage netlist"

# Stage cells
# The output stage comes in from its own netlist, every net under the stage's
# name. Its port nets are then joined to the top's nets, and its clock pins
# to the tree's leaves.
set new_flops {}
set new_cells {}
set touched_nets {}
set bound_nets {}
foreach stage {u_mig_out_stage} {
  foreach cell $stage_cells {
    lassign $cell master_name name pins
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      set master_name SDFHx${drive}_ASAP7_75t_$flavour
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 963 "no master $master_name for $stage.$name"
    }
    set inst [odb::dbInst_create $block $master [odb_name "$stage.$name"]]
    lappend new_cells $inst
    if {[string match SDFH* $master_name]} {
      lappend new_flops $inst
    }
    dict for {pin net_name} $pins {
      if {$pin eq "CLK"} {
        continue
      }
      set net [$block findNet [odb_name "$stage.$net_name"]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [odb_name "$stage.$net_name"]]
      }
      [$inst findITerm $pin] connect $net
    }
  }
}
puts $report "cells added from the stage netlist: [llength $new_cells], of them flops: [llength $new_flops]"

proc stage_port {stage port} {
  set net [[ord::get_db_block] findNet [odb_name "$stage.$port"]]
  if {$net eq "NULL"} {
    utl::error FLW 964 "the stage netlist has no net $port"
  }
  return $net
}

# a stage input takes a net of the top
proc bind_input {stage port net} {
  global touched_nets
  set stage_net [stage_port $stage $port]
  foreach pin [$stage_net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  odb::dbNet_destroy $stage_net
  dict set ::bound_nets "$stage.$port" $net
  lappend touched_nets [$net getName]
}

# the loads of a top net move to a stage output
proc move_loads {net stage port} {
  global touched_nets
  set stage_net [stage_port $stage $port]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $stage_net
    }
  }
  lappend touched_nets [$net getName] [$stage_net getName]
}

# The gate that masks a port with the port reset, and its input from the
# migration unit's register
proc masked_input {port register} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set gate ""
  while {$gate eq ""} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 965 "no driver found behind $port"
    }
    if {[buffer_like $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set gate $driver
    }
  }
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set net [$pin getNet]
    set inverted 0
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {[$driver getName] eq $register} {
        set inverted [expr {$inverted ^ [string equal [[$net getFirstOutput] getMTerm] [[$driver getMaster] findMTerm QN]]}]
        if {$inverted} {
          utl::error FLW 966 "[$gate getName] takes $register inverted"
        }
        return $pin
      }
      if {![buffer_like $driver]} {
        break
      }
      set inverted [expr {$inverted ^ [inverts $driver]}]
      set net [[$driver findITerm A] getNet]
    }
  }
  utl::error FLW 967 "[$gate getName] at $port has no input from $register"
}

# Output stage
# It sits between the migration unit's port register and the mig_out pins.
# The gate that masks mig_out_valid with the port reset now takes the stage's
# valid, and moves with its output buffer beside the pins.
set stage u_mig_out_stage
for {set bit 0} {$bit < 256} {incr bit} {
  set port [$block findBTerm "mig_out_data\[$bit\]"]
  set net [$port getNet]
  $port disconnect
  $port connect [stage_port $stage "out_data\[$bit\]"]
  bind_input $stage "in_data\[$bit\]" $net
}
set gate_pin [masked_input mig_out_valid u_mig.mig_out_valid\$_DFF_P_]
set inner_valid [$gate_pin getNet]
$gate_pin disconnect
$gate_pin connect [stage_port $stage out_valid]
bind_input $stage in_valid $inner_valid
puts $report "mig_out_valid: [[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName] now takes the output stage's valid"

# The mask that forces mig_out_valid low in a reset, with its buffers out to
# the pin, moves beside the new pins, so that the valid does not run from the
# stage to the east edge and back. The masks of mig_in_ready and
# mig_in_credit stay beside their registers.
proc port_chain {gate} {
  set chain [list $gate]
  set net [[output_pin $gate] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set next [$pin getInst]
      }
    }
    lappend chain $next
    set net [[output_pin $next] getNet]
  }
  return $chain
}
set movers [port_chain [$gate_pin getInst]]
set port_movers $movers
set net [[$block findBTerm mig_out_ready] getNet]
move_loads $net $stage in_ready
bind_input $stage out_ready $net

# Pins
# The migration pins move to the north edge in the written order, on every
# fourth M5 track, clear of the M5 straps. Each group is laid from its east
# end westwards.
set die [$block getDieArea]
set die_top [$die yMax]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] > $die_top - 2 * $dbu} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {round(0.1 * $dbu)}]
proc clear_of_straps {x} {
  global straps clearance
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      return 0
    }
  }
  return 1
}

set order {}
set order_file [open $::env(ECO_PIN_ORDER)]
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line] || [string match "index*" $line]} {
    continue
  }
  lassign [split $line "\t"] index edge layer group pin
  dict lappend order $group $pin
}
close $order_file

set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set pin_pitch [expr {4 * $track_pitch}]
set pin_width [expr {round(0.024 * $dbu)}]
set pin_depth [expr {round(0.288 * $dbu)}]
set pins_east [expr {round($::env(ECO_PINS_EAST) * $dbu)}]
set group_gap [expr {round($::env(ECO_PIN_GROUP_GAP) * $dbu)}]

proc place_group {pins east_end} {
  global block m5 track_offset track_pitch pin_pitch pin_width pin_depth die_top touched_nets
  set x [expr {$track_offset + ($east_end - $track_offset) / $track_pitch * $track_pitch}]
  foreach name [lreverse $pins] {
    while {![clear_of_straps $x]} {
      set x [expr {$x - $track_pitch}]
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      utl::error FLW 968 "no port $name"
    }
    foreach old [$port getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin $m5 [expr {$x - $pin_width / 2}] [expr {$die_top - $pin_depth}] \
      [expr {$x + $pin_width / 2}] $die_top
    $bpin setPlacementStatus PLACED
    lappend touched_nets [[$port getNet] getName]
    set west_end $x
    set x [expr {$x - $pin_pitch}]
  }
  return $west_end
}
set east_end $pins_east
set groups [lreverse [dict keys $order]]
foreach group $groups {
  set west_end($group) [place_group [dict get $order $group] $east_end]
  set east_end [expr {$west_end($group) - $group_gap}]
}
foreach group $groups {
  puts $report [format "pins: %s group from x = %.3f um" $group [expr {double($west_end($group)) / $dbu}]]
}

# Buffers left behind
# The buffers and hold cells of the old pins at the east edge would now sit
# far from both ends of their nets: between the new mig_in pins and the input
# register, and between the port register and the output stage. They go, and
# repair buffers the new wires where they need it.
set bypassed {}
proc buffer_chain {net forward} {
  set chain {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$forward && [$pin isInputSignal]} {
      lappend chain [$inst getName] {*}[buffer_chain [[output_pin $inst] getNet] 1]
    } elseif {!$forward && [$pin isOutputSignal]} {
      lappend chain [$inst getName] {*}[buffer_chain [[$inst findITerm A] getNet] 0]
    }
  }
  return $chain
}
# From each mig_in pin the chain of buffers, hold cells and inverter pairs
# runs to the register or logic that the pin feeds. Those loads join the pin's
# net, and the chain goes.
set chain_cells {}
proc input_chain {port} {
  global block touched_nets
  set port_net [[$block findBTerm $port] getNet]
  set net $port_net
  set chain {}
  set inverted 0
  while {1} {
    set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
    if {[llength $loads] != 1 || ![buffer_like [[lindex $loads 0] getInst]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set inverted [expr {$inverted ^ [inverts $inst]}]
    set net [[output_pin $inst] getNet]
  }
  if {$inverted || [llength $chain] == 0} {
    return {}
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $port_net
    }
  }
  lappend touched_nets [$port_net getName]
  foreach inst $chain {
    set out [[output_pin $inst] getNet]
    lappend ::removed_names [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  return [llength $chain]
}
set removed_names {}
set chain_removed 0
set ports mig_in_valid
for {set bit 0} {$bit < 256} {incr bit} {
  lappend ports "mig_in_data\[$bit\]"
}
foreach port $ports {
  incr chain_removed [input_chain $port]
}
puts $report "buffers, hold cells and inverters removed behind the mig_in pins: $chain_removed"

# Between the port register and the output stage only the buffers go, since
# the inverter behind the register's inverted output is needed.
set bypassed {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bypassed {*}[buffer_chain [dict get $bound_nets "u_mig_out_stage.in_data\[$bit\]"] 0]
}
set bypassed [lsort -unique $bypassed]
foreach name $bypassed {
  set inst [$block findInst $name]
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend touched_nets [[$pin getNet] getName]
    }
  }
}
if {[llength $bypassed] > 0} {
  remove_buffers [get_cells $bypassed]
}
puts $report "buffers removed behind the port register: [llength $bypassed]"

# First places
# The input register (u_mig.u_in_held) moves from the east end to the input
# staging's write pins, so that records cross the staging macros neither on
# their way in nor on their way to the staging. Its cells, the output stage's
# cells and the mask of mig_out_valid start at the mean of the pins that they
# join, ports and unmoved cells first and then the cells placed so far, inside
# their part of the north spine. Detailed placement then makes them legal.

# The register's path to the staging's write pins had an inverter, buffers
# and a hold cell of the macro's in Rev A, near the old place. The buffers and
# hold cells go, and the inverter moves with its flop.
proc write_chain {flop} {
  global block
  set net [[$flop findITerm QN] getNet]
  set moving {}
  while {1} {
    set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} continue; set pin }]
    if {[llength $loads] != 1 || ![buffer_like [[lindex $loads 0] getInst]]} {
      return $moving
    }
    set inst [[lindex $loads 0] getInst]
    set out [[output_pin $inst] getNet]
    if {[inverts $inst]} {
      lappend moving $inst
      set net $out
      continue
    }
    foreach pin [$out getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $net
      }
    }
    foreach port [$out getBTerms] {
      utl::error FLW 971 "[$inst getName] drives a port"
    }
    lappend ::removed_names [$inst getName]
    lappend ::touched_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}
set write_removed [llength $removed_names]
set input_register [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] {u_mig.u_in_held.q\\\[*}]
foreach name $input_register {
  set inst [$block findInst $name]
  lappend movers $inst {*}[write_chain $inst]
}
puts $report "buffers and hold cells removed between the input register and the staging: [expr {[llength $removed_names] - $write_removed}]"
set region(moved) [lmap value $::env(ECO_INPUT_REGISTER_AREA) { expr {round($value * $dbu)} }]
set region(u_mig_out_stage) [lmap value $::env(ECO_OUTPUT_STAGE_AREA) { expr {round($value * $dbu)} }]
set region(port) [lmap value $::env(ECO_PORT_CHAIN_AREA) { expr {round($value * $dbu)} }]
set placing {}
foreach inst $new_cells {
  dict set placing [$inst getName] u_mig_out_stage
}
foreach inst $movers {
  dict set placing [$inst getName] [expr {[lsearch -exact $port_movers $inst] >= 0 ? "port" : "moved"}]
}
set placed {}

proc pin_point {pin} {
  set inst [$pin getInst]
  set name [$inst getName]
  if {[dict exists $::placing $name] && ![dict exists $::placed $name]} {
    return ""
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_point {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set round 0} {$round < 6} {incr round} {
  dict for {name part} $placing {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[[$pin getMTerm] getName] in {SI SE}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SI SE}} {
          continue
        }
        set point [pin_point $other]
        if {$point ne ""} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      foreach port [$net getBTerms] {
        lassign [port_point $port] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    lassign $region($part) west south east north
    set x [expr {max($west, min($east, round([tcl::mathop::+ {*}$xs] / double([llength $xs]))))}]
    set y [expr {max($south, min($north, round([tcl::mathop::+ {*}$ys] / double([llength $ys]))))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
dict for {name part} $placing {
  if {![dict exists $placed $name]} {
    utl::error FLW 969 "$name joins nothing that has a place"
  }
}

# Clock leaves
# A leaf is a net of the ungated core_clk tree that drives registers. The
# output stage takes the leaves of the north spine within ECO_LEAF_AREAS,
# whose arrival lies near the mean of the top's registers, and each leaf takes
# at most ECO_LEAF_NEW_SINKS new flops, so that its frozen buffer keeps the
# clock's slew.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[output_pin $inst] getNet]]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && ![string match ICG* [[$inst getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [$net getFirstOutput] ne "NULL"} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}
set stage_leaves {}
set areas [lmap value $::env(ECO_LEAF_AREAS) { expr {round($value * $dbu)} }]
foreach leaf [clock_leaves [[$block findBTerm core_clk] getNet]] {
  set net [lindex $leaf 0]
  lassign [driver_point $net] lx ly
  foreach {west south east north} $areas {
    if {$lx >= $west && $lx <= $east && $ly >= $south && $ly <= $north} {
      lappend stage_leaves [list $lx $ly $net]
    }
  }
}
set stage_leaves [lsort -integer -index 0 $stage_leaves]
set bits_per_leaf [expr {$::env(ECO_LEAF_NEW_SINKS) / 2}]
if {[llength $stage_leaves] * $bits_per_leaf < 256} {
  utl::error FLW 972 "[llength $stage_leaves] leaves in ECO_LEAF_AREAS take only [expr {[llength $stage_leaves] * $bits_per_leaf}] of 256 bits"
}

# The output stage's bits
# Each bit's two flops, their multiplexers and the inverter behind the main
# flop stand together, and the bits of one leaf stand around its buffer in two
# columns of rows, so that the leaf's new wires stay short. The bits go to the
# leaves from west to east in the order of their pins.
proc bit_cells {bit} {
  global block
  set cells {}
  foreach flop_name [list "u_mig_out_stage.out_data\\\[$bit\\\]\$_DFF_P_" \
                          "u_mig_out_stage.spare_data_n\\\[$bit\\\]\$_DFF_P_"] {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} {
      utl::error FLW 970 "no flop $flop_name"
    }
    lappend cells $flop
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [$driver getInst]
    }
  }
  foreach pin [[[[lindex $cells 0] findITerm QN] getNet] getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [inverts $inst] && [string match u_mig_out_stage.* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set row_height [[[lindex $new_cells 0] getMaster] getHeight]
set flop_leaf {}
for {set bit 0} {$bit < 256} {incr bit} {
  lassign [lindex $stage_leaves [expr {$bit / $bits_per_leaf}]] lx ly leaf_net
  set slot [expr {$bit % $bits_per_leaf}]
  set cells [bit_cells $bit]
  set cells_width [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]]
  set rows [expr {($bits_per_leaf + 1) / 2}]
  set y [expr {$ly + ($slot / 2 - $rows / 2) * $row_height}]
  set x [expr {$slot % 2 ? $lx + $row_height : $lx - $row_height - round($cells_width / $::env(ECO_STAGE_ROW_USE))}]
  foreach inst $cells {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flop_leaf [$inst getName] $leaf_net
    }
  }
}
puts $report "output stage bits around [expr {(255 / $bits_per_leaf) + 1}] leaves, $bits_per_leaf bits a leaf"
foreach inst $movers {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
      lappend touched_nets [[$pin getNet] getName]
    }
  }
}
puts $report "cells moved: [llength $movers]"

# Stage controls
# The stages take the migration unit's east reset, and their scan flops the
# scan enable, each from the nearest net of the right polarity.
proc stage_centre {stage} {
  lassign $::region($stage) west south east north
  list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]
}

set reset_nets [true_nets u_mig_east_reset.u_bypass Y]
set scan_enable_nets {}
foreach entry [signal_nets [[$block findBTerm scan_en] getNet] 0] {
  lassign $entry net inverted
  set gates [lmap pin [$net getITerms] { if {![string match ICG* [[[$pin getInst] getMaster] getName]]} continue; set pin }]
  if {!$inverted && [llength $gates] == 0} {
    lappend scan_enable_nets $net
  }
}
foreach stage {u_mig_out_stage} {
  lassign [stage_centre $stage] x y
  set reset [nearest_net $reset_nets $x $y]
  bind_input $stage rst_n $reset
  puts $report "$stage: rst_n from [$reset getName]"
}
# The moved flops of the input register leave the scan enable net of their
# old place, which also feeds clock gates and is kept from repair, for the
# nearest one beside their new place.
set moved_flops [lmap inst $movers { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
foreach flop [concat $new_flops $moved_flops] {
  lassign [$flop getLocation] x y
  set net [nearest_net $scan_enable_nets $x $y]
  set pin [$flop findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    lappend touched_nets [[$pin getNet] getName]
    $pin disconnect
  }
  $pin connect $net
  lappend touched_nets [$net getName]
}

set leaves [clock_leaves [[$block findBTerm core_clk] getNet]]
set added_sinks {}
foreach flop $new_flops {
  if {[dict exists $flop_leaf [$flop getName]]} {
    set best [dict get $flop_leaf [$flop getName]]
  } else {
    lassign [$flop getLocation] x y
    set best [nearest_net [lmap leaf $stage_leaves { lindex $leaf 2 }] $x $y]
  }
  [$flop findITerm CLK] connect $best
  dict incr added_sinks [$best getName]
  lappend touched_nets [$best getName]
}
dict for {leaf count} $added_sinks {
  puts $report "clock leaf $leaf: $count new sinks"
}

# Scan chains
# Each stage's flops join one core chain of the top after the chain's flop
# nearest the stage, in bands of twelve rows. A chain is followed from its
# scan_in port through the scan pins and the buffers between them.
source $::env(ASB_ROOT)/flow/common/scan_chains.tcl

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[$pin isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next [list buffer $inst]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    if {[lindex $next 0] eq "buffer"} {
      set net [[output_pin [lindex $next 1]] getNet]
      continue
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

set band_height [expr {12 * 0.27 * $dbu}]
foreach {stage chain} [list u_mig_out_stage $::env(ECO_OUTPUT_STAGE_CHAIN)] {
  set flops [lsearch -all -inline -glob [lmap flop $new_flops { $flop getName }] "$stage.*"]
  set flops [serpentine [lmap name $flops { $block findInst $name }] $band_height 0]
  set chain_order [chain_flops $chain]
  lassign [flop_centre [lindex $flops 0]] x y
  set best -1
  for {set position 0} {$position < [llength $chain_order] - 1} {incr position} {
    lassign [flop_centre [lindex $chain_order $position]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set after [lindex $chain_order $best]
  set before [lindex $chain_order [expr {$best + 1}]]
  set entry_pin [$before findITerm SI]
  set entry_net [$entry_pin getNet]
  $entry_pin disconnect
  set previous $entry_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    lappend touched_nets [$previous getName]
    set previous [output_net $block $flop]
  }
  $entry_pin connect $previous
  lappend touched_nets [$previous getName]
  puts $report "$stage: [llength $flops] flops join chain $chain ([llength $chain_order] flops) between [$after getName] and [$before getName]"
}

# Legal places
# Rev A's cells are locked, so that only new cells move into free sites.
# The clock tree is also kept from every repair.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $reva_insts [$inst getName]] && ![dict exists $placing [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set tree_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_cell 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    $inst setDoNotTouch 1
    incr tree_cells
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
puts $report "clock tree cells kept: $tree_cells"
detailed_placement

foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Repair on global routes
# Only new cells and buffers are placed; no cell moves and the tree stays.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves -skip_last_gasp -setup_margin 0
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Input pins that meet logic with no buffer, since the ECO took their old
# buffers out, get one beside the pin, as in Rev A's flow.
source $::env(ASB_ROOT)/flow/common/port_buffers.tcl
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_grt_setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORTS_DIR)/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_grt_hold.rpt
set removed_file [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $removed_file [join [concat $removed_names $bypassed] \n]
close $removed_file
flush $report
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)]} {
  exit
}

# Detailed routing and the last repair on extracted wires
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] \
  -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-skip_cell_moves}

# Fill, supplies and the saved stage
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
