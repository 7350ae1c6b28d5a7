# Rev B of the top by ECO on Rev A's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_reva.odb 6_0_reva.sdc
source $::env(ASB_ROOT)/flow/asb_slice/dont_use.tcl
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Rev B's budgets, from the mean arrival of the frozen tree
# The extraction goes to the timer only with -for_timing. Without it the
# timer saw no wires, and the mean arrival came out 170 ps early.
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES) -for_timing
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

set removed_names {}

# Stage cells
# The output stage and the new input register come in from their own
# netlists, every net under the instance's name. Their port nets are then
# joined to the top's nets, and their clock pins to the tree's leaves.
set new_flops {}
set new_cells {}
set touched_nets {}
set bound_nets {}
set stage_nets {}
set stage_of {}
foreach {stage netlist} $::env(ECO_STAGES) {
  set stage_cells [read_stage_netlist $::env(ECO_STAGE_DIR)/$netlist]
  utl::info FLW 962 "[llength $stage_cells] cells in $netlist"
  set count 0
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
    if {$inst eq "NULL"} {
      utl::error FLW 973 "a cell $stage.$name stands in Rev A's database"
    }
    lappend new_cells $inst
    dict set stage_of [$inst getName] $stage
    incr count
    if {[string match SDFH* $master_name]} {
      lappend new_flops $inst
    }
    dict for {pin net_name} $pins {
      if {$pin eq "CLK"} {
        continue
      }
      set full_name [odb_name "$stage.$net_name"]
      set net [$block findNet $full_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $full_name]
        dict set stage_nets $full_name 1
      } elseif {![dict exists $stage_nets $full_name]} {
        utl::error FLW 974 "a net $stage.$net_name stands in Rev A's database"
      }
      [$inst findITerm $pin] connect $net
    }
  }
  puts $report "$stage: $count cells added from $netlist"
}
puts $report "cells added from the stage netlists: [llength $new_cells], of them flops: [llength $new_flops]"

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
set net [[$block findBTerm mig_out_ready] getNet]
move_loads $net $stage in_ready
bind_input $stage out_ready $net

# cells from a net through buffers and inverters to an input pin of target
proc path_to {net target depth} {
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $target && [$pin isInputSignal]} {
      return [list $pin]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![buffer_like $inst]} {
      continue
    }
    set rest [path_to [[output_pin $inst] getNet] $target [expr {$depth - 1}]]
    if {[llength $rest]} {
      return [concat [list $inst] $rest]
    }
  }
  return {}
}

# Migration port reset
# The masks that force mig_in_ready and mig_in_credit low in a reset move
# with their output buffers beside the new pins, as the mask of
# mig_out_valid does. Their registers and the port reset's synchronizer stay
# on their frozen leaves in the east, and repair buffers the wires to the
# masks.
proc port_gate {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![buffer_like $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach port {mig_in_ready mig_in_credit} {
  lappend movers {*}[port_chain [port_gate $port]]
}
set movers [lsort -unique $movers]
set port_movers $movers
set moved_flops {}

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

# Input register
# Rev A's register (u_mig.u_in_held.q) hangs on the gated leaves of its clock
# gate at the east end, 80 to 150 um from the input staging's write pins, so
# moved to those pins its clock came late and slow. Its flops go, with the
# inverters, buffers and hold cells between them and the write pins. The new
# register (asb_mig_in_register) is written through a hold multiplexer and
# stands at the write pins on the ungated leaves there. It takes the old
# register's place in its scan chain. The clock gate and its leaves stay, as
# the frozen tree wants, and clock nothing.
set staging [$block findInst u_mig.u_in_staging.u_macro]
if {$staging eq "NULL"} {
  utl::error FLW 975 "no input staging macro u_mig.u_in_staging.u_macro"
}

# Scan inputs and ports behind a net, through buffers alone
proc scan_taps {net skip} {
  set pins {}
  set ports [$net getBTerms]
  set cells {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [$pin getInst] eq $skip} {
      continue
    }
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend pins $pin
      continue
    }
    if {![buffer_like $inst]} {
      error "[$inst getName] is no scan input"
    }
    lassign [scan_taps [[output_pin $inst] getNet] ""] more_pins more_ports more_cells
    lappend pins {*}$more_pins
    lappend ports {*}$more_ports
    lappend cells $inst {*}$more_cells
  }
  return [list $pins $ports $cells]
}

set old_register {}
foreach inst [$block getInsts] {
  if {[string match {u_mig.u_in_held.q\\\[*} [$inst getName]]} {
    dict set old_register [$inst getName] $inst
  }
}
if {[dict size $old_register] != 256} {
  utl::error FLW 976 "[dict size $old_register] flops of u_mig.u_in_held.q found, not 256"
}
set write_pins {}
set old_leaves {}
set chain_exits {}
set write_path_removed 0
dict for {name flop} $old_register {
  set output [[$flop findITerm QN] getNet]
  set path [path_to $output $staging 8]
  if {[llength $path] < 2} {
    utl::error FLW 977 "$name reaches no write pin of the input staging"
  }
  set macro_pin [lindex $path end]
  set cells [lrange $path 0 end-1]
  if {![regexp {^wd_in\[(\d+)\]$} [[$macro_pin getMTerm] getName] -> bit]} {
    utl::error FLW 978 "$name reaches [[$macro_pin getMTerm] getName] of the staging"
  }
  dict set write_pins $bit $macro_pin
  # Repair can tap the chain's next scan input off the write path, directly
  # or through buffers of its own, and that tap leaves with the path like one
  # at the flop.
  set side_pins {}
  set side_ports {}
  set side_cells {}
  foreach inst [lrange $cells 1 end] {
    set previous [[$inst findITerm A] getNet]
    if {[catch {scan_taps $previous $inst} taps]} {
      utl::error FLW 979 "[$previous getName] on the write path of $name has other loads"
    }
    lassign $taps pins ports side
    lappend side_pins {*}$pins
    lappend side_ports {*}$ports
    lappend side_cells {*}$side
  }
  set written [[output_pin [lindex $cells end]] getNet]
  if {[llength [lmap pin [$written getITerms] { if {![$pin isInputSignal]} continue; set pin }]] != 1
      || [llength [$written getBTerms]] > 0} {
    utl::error FLW 980 "[$written getName] at the write pin of $name has other loads"
  }

  # The flop's place in its chain goes to whatever follows it there: scan
  # inputs, scan buffers or a scan_out port.
  set scan_in [[$flop findITerm SI] getNet]
  if {$scan_in eq "NULL"} {
    utl::error FLW 981 "$name has no scan input"
  }
  set first [lindex $cells 0]
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $flop || [$pin getInst] eq $first || ![$pin isInputSignal]} {
      continue
    }
    $pin disconnect
    $pin connect $scan_in
    if {![dict exists $old_register [[$pin getInst] getName]]} {
      lappend chain_exits [list iterm $pin]
    }
  }
  foreach pin $side_pins {
    $pin disconnect
    $pin connect $scan_in
    if {![dict exists $old_register [[$pin getInst] getName]]} {
      lappend chain_exits [list iterm $pin]
    }
  }
  foreach port [concat [$output getBTerms] $side_ports] {
    $port disconnect
    $port connect $scan_in
    lappend chain_exits [list bterm $port]
  }
  lappend touched_nets [$scan_in getName]

  # the flop and its write path
  $macro_pin disconnect
  foreach inst [concat $side_cells $cells] {
    set out [[output_pin $inst] getNet]
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr write_path_removed
  }
  set clock [[$flop findITerm CLK] getNet]
  dict set old_leaves [$clock getName] $clock
  set data [[$flop findITerm D] getNet]
  lappend removed_names $name
  odb::dbInst_destroy $flop
  odb::dbNet_destroy $output
  lappend touched_nets [$data getName]
}
puts $report "input register: 256 flops of Rev A removed with $write_path_removed cells of their write paths"
puts $report "input register: the old chain position ends at [llength $chain_exits] pins"
if {[llength $chain_exits] == 0} {
  utl::error FLW 982 "the old input register leaves no place in a scan chain"
}

# Cells that only led to the old register, such as an inverting chain
# behind a mig_in pin, go too.
proc sweep_dead {net} {
  global removed_names
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0
      || [llength [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; set pin }]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
    return 0
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [sweep_dead $input]}]
}
set swept 0
for {set bit 0} {$bit < 256} {incr bit} {
  set net [[$block findBTerm "mig_in_data\[$bit\]"] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [buffer_like [$pin getInst]]} {
      incr swept [sweep_dead [[output_pin [$pin getInst]] getNet]]
    }
  }
}
puts $report "input register: $swept cells left without loads removed"

# the new register's ports
set stage u_mig.u_in_held
for {set bit 0} {$bit < 256} {incr bit} {
  bind_input $stage "in_data\[$bit\]" [[$block findBTerm "mig_in_data\[$bit\]"] getNet]
  set held [stage_port $stage "held\[$bit\]"]
  [dict get $write_pins $bit] connect $held
  lappend touched_nets [$held getName]
}
bind_input $stage in_valid [[$block findBTerm mig_in_valid] getNet]
set ready_nets [true_nets u_mig.mig_in_ready\$_DFF_P_ QN]
bind_input $stage in_ready [nearest_net $ready_nets [[$staging getBBox] xMin] [[$staging getBBox] yMin]]

# Hold delay
# The register's leaves clock it 20 to 40 ps after the mean, and the staging
# macro wants about 50 ps of hold on its write pins. One delay cell on each
# record input and one on each write pin cover most of both, where the hold
# repair strings two or three of its smallest cells.
set hold_master [$db findMaster $::env(ECO_HOLD_CELL)]
proc add_delay {net pins name} {
  global block hold_master touched_nets
  set inst [odb::dbInst_create $block $hold_master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach pin $pins {
    $pin disconnect
    $pin connect $out
  }
  lappend touched_nets [$net getName] [$out getName]
  return $inst
}
set hold_in {}
set hold_write {}
for {set bit 0} {$bit < 256} {incr bit} {
  set port_net [[$block findBTerm "mig_in_data\[$bit\]"] getNet]
  set loads [lmap pin [$port_net getITerms] {
    if {![$pin isInputSignal] || ![string match u_mig.u_in_held.* [[$pin getInst] getName]]} continue
    set pin
  }]
  set inst [add_delay $port_net $loads eco_hold_in_$bit]
  dict set hold_in $bit $inst
  set write [add_delay [stage_port $stage "held\[$bit\]"] [list [dict get $write_pins $bit]] eco_hold_write_$bit]
  dict set hold_write $bit $write
  foreach inst [list $inst $write] {
    lappend new_cells $inst
    dict set stage_of [$inst getName] $stage
  }
}
puts $report "input register: [expr {2 * [dict size $hold_in]}] $::env(ECO_HOLD_CELL) on its inputs and write pins"

# The old register's clock gate
# The gate and its leaves stay, as the frozen tree wants, but nothing
# needs its clock. Its enable came from Rev A's load term (a transfer), which
# would still open it on every transfer. The enable net gets a tie-low cell
# at its driver's place, so that the gate stays shut outside scan shift.
# Where the transfer also feeds other logic, the driver and those loads move
# to a net of their own; otherwise the driver and logic left without loads
# go. The gate, its pins and the tree's nets are not touched.
proc sweep_logic {net} {
  global removed_names block
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0
      || [llength [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; set pin }]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]
      || [llength [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]] != 1} {
    return 0
  }
  set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; $pin getNet }]
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set count 1
  foreach input [lsort -unique $inputs] {
    incr count [sweep_logic $input]
  }
  return $count
}
set idle_gate [$block findInst u_mig.u_in_held.u_gate.u_icg]
if {$idle_gate eq "NULL"} {
  utl::error FLW 992 "no clock gate u_mig.u_in_held.u_gate.u_icg in Rev A's database"
}
set enable [[$idle_gate findITerm ENA] getNet]
set enable_driver [$enable getFirstOutput]
if {$enable_driver eq "NULL"} {
  utl::error FLW 993 "the enable of u_mig.u_in_held.u_gate.u_icg has no driver"
}
set driver_pin $enable_driver
set enable_driver [$enable_driver getInst]
lassign [$enable_driver getLocation] tie_x tie_y
set driver_text "[$enable_driver getName] ([[$enable_driver getMaster] getName])"
set other_loads [lmap pin [$enable getITerms] {
  if {![$pin isInputSignal] || [$pin getInst] eq $idle_gate} continue
  set pin
}]
set gate_swept 0
if {[llength $other_loads] > 0} {
  set transfer [odb::dbNet_create $block u_mig.u_in_held.transfer]
  $driver_pin disconnect
  $driver_pin connect $transfer
  foreach pin $other_loads {
    $pin disconnect
    $pin connect $transfer
  }
  lappend touched_nets [$transfer getName]
  set driver_text "$driver_text, whose other loads move to [$transfer getName]"
} else {
  set enable_inputs [lmap pin [$enable_driver getITerms] { if {![$pin isInputSignal]} continue; $pin getNet }]
  lappend removed_names [$enable_driver getName]
  odb::dbInst_destroy $enable_driver
  foreach input [lsort -unique $enable_inputs] {
    incr gate_swept [sweep_logic $input]
  }
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] u_mig.u_in_held.gate_off]
[$tie findITerm L] connect $enable
$tie setLocation $tie_x $tie_y
$tie setPlacementStatus PLACED
lappend touched_nets [$enable getName]
puts $report "old input register's clock gate: enable [$enable getName] from $driver_text now tied low, $gate_swept cells left without loads removed"

# First places
# The new cells and the mask of mig_out_valid start at the mean of the pins
# that they join, ports and unmoved cells first and then the cells placed so
# far, inside their part of the north spine. The bits of both stages then go
# round their clock leaves, and detailed placement makes every cell legal.
set region(u_mig.u_in_held) [lmap value $::env(ECO_INPUT_REGISTER_AREA) { expr {round($value * $dbu)} }]
set region(u_mig_out_stage) [lmap value $::env(ECO_OUTPUT_STAGE_AREA) { expr {round($value * $dbu)} }]
set region(port) [lmap value $::env(ECO_PORT_CHAIN_AREA) { expr {round($value * $dbu)} }]
set placing {}
foreach inst $new_cells {
  dict set placing [$inst getName] [dict get $stage_of [$inst getName]]
}
foreach inst $movers {
  dict set placing [$inst getName] port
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
# A leaf is a net of the ungated core_clk tree that drives registers. The new
# flops take the leaves of the north spine within ECO_LEAF_AREAS, whose
# arrival lies near the mean of the top's registers. A leaf's frozen buffer
# keeps the clock's slew under the limit with at most ECO_LEAF_MAX_SINKS
# registers (by its master), which sets how many new flops each leaf takes.
# ECO_LEAF_SINK_LIMITS gives a lower count to the leaves of one buffer within
# an area (buffer, west south east north in um, count), where their wires run
# long.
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
set max_sinks $::env(ECO_LEAF_MAX_SINKS)
set leaf_limits [expr {[info exists ::env(ECO_LEAF_SINK_LIMITS)] ? $::env(ECO_LEAF_SINK_LIMITS) : {}}]
set leaf_room {}
set leaf_point {}
set areas [lmap value $::env(ECO_LEAF_AREAS) { expr {round($value * $dbu)} }]
foreach leaf [clock_leaves [[$block findBTerm core_clk] getNet]] {
  lassign $leaf net sinks
  lassign [driver_point $net] lx ly
  set master [[[$net getFirstOutput] getInst] getMaster]
  regexp {^[A-Z]+x\d+} [$master getName] drive
  foreach {west south east north} $areas {
    if {$lx >= $west && $lx <= $east && $ly >= $south && $ly <= $north
        && [dict exists $max_sinks $drive]} {
      set lx [expr {$lx + [$master getWidth] / 2}]
      set limit [dict get $max_sinks $drive]
      foreach {limit_drive limit_west limit_south limit_east limit_north count} $leaf_limits {
        if {$drive eq $limit_drive
            && $lx >= round($limit_west * $dbu) && $lx <= round($limit_east * $dbu)
            && $ly >= round($limit_south * $dbu) && $ly <= round($limit_north * $dbu)} {
          set limit [expr {min($limit, $count)}]
        }
      }
      dict set leaf_room [$net getName] [expr {$limit - $sinks}]
      dict set leaf_point [$net getName] [list $lx $ly]
      dict set leaf_arrival [$net getName] [get_property [get_pins "[[[$net getFirstOutput] getInst] getName]/Y"] arrival_max_rise]
      puts $report [format "clock leaf %s: %s at (%.1f, %.1f) um, %d sinks, room for %d, arrival %s" \
        [$net getName] [$master getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $sinks \
        [dict get $leaf_room [$net getName]] [dict get $leaf_arrival [$net getName]]]
    }
  }
}

proc leaves_within {area} {
  global leaf_point dbu
  lassign [lmap value $area { expr {round($value * $dbu)} }] west south east north
  set found {}
  dict for {name point} $leaf_point {
    lassign $point lx ly
    if {$lx >= $west && $lx <= $east && $ly >= $south && $ly <= $north} {
      lappend found $name
    }
  }
  return $found
}

# The bits of one leaf stand around its buffer in two columns of rows, each
# bit's cells side by side, so that the leaf's new wires stay short.
set row_height [[[lindex $new_cells 0] getMaster] getHeight]
set flop_leaf {}
proc place_bits {leaf bits} {
  global leaf_point row_height flop_leaf
  lassign [dict get $leaf_point $leaf] lx ly
  set rows [expr {([llength $bits] + 1) / 2}]
  set slot 0
  foreach cells $bits {
    set cells_width [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]]
    set y [expr {$ly + ($slot / 2 - $rows / 2) * $row_height}]
    set x [expr {$slot % 2 ? $lx + $row_height : $lx - $row_height - round($cells_width / $::env(ECO_STAGE_ROW_USE))}]
    foreach inst $cells {
      $inst setLocation $x $y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_leaf [$inst getName] $leaf
      }
    }
    incr slot
  }
}

proc find_flop {name} {
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL"} {
    utl::error FLW 970 "no flop $name"
  }
  return $flop
}

# a flop with the cell that drives its D pin
proc flop_cells {flop} {
  set cells [list $flop]
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend cells [$driver getInst]
  }
  return $cells
}

proc nearest_leaf {x y} {
  global leaf_point leaf_room
  set best ""
  dict for {leaf point} $leaf_point {
    lassign $point lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {[dict get $leaf_room $leaf] >= 1 && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "no leaf has room left near ($x, $y)"
  }
  dict incr leaf_room $best -1
  return $best
}

# The output stage's control flops and the moved synchronizer drive or take
# ports, so they take the leaves nearest them first.
foreach flop [concat $new_flops $moved_flops] {
  set name [$flop getName]
  if {([string match u_mig_out_stage.* $name] && ![regexp {out_data|spare_data_n} $name])
      || [lsearch -exact $moved_flops $flop] >= 0} {
    lassign [$flop getLocation] x y
    dict set flop_leaf $name [nearest_leaf $x $y]
  }
}

# The input register's bits
# Each bit takes the leaf with room nearest to its write pin, from the
# leaves within ECO_INPUT_LEAF_AREA, beside the staging macro's west face.
# The write pin's delay cell stands with its flop. Placed between the flop
# and the macro, all 256 were drawn to the macro's face, and the legalizer
# spread them up to 16 um over the cells already there.
set input_leaves [leaves_within $::env(ECO_INPUT_LEAF_AREA)]
set leaf_bits {}
set by_pin {}
for {set bit 0} {$bit < 256} {incr bit} {
  set box [[dict get $write_pins $bit] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend by_pin [list $py $bit $px]
}
foreach entry [lsort -integer -index 0 $by_pin] {
  lassign $entry py bit px
  set best ""
  foreach leaf $input_leaves {
    if {[dict get $leaf_room $leaf] < 1} {
      continue
    }
    lassign [dict get $leaf_point $leaf] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "the leaves within ECO_INPUT_LEAF_AREA have no room for bit $bit of the input register"
  }
  dict incr leaf_room $best -1
  set flop [find_flop "u_mig.u_in_held.held_n\\\[$bit\\\]\$_DFF_P_"]
  dict lappend leaf_bits $best [concat [list [dict get $hold_in $bit]] [flop_cells $flop] [list [dict get $hold_write $bit]]]
}
dict for {leaf bits} $leaf_bits {
  place_bits $leaf $bits
  puts $report "input register: [llength $bits] bits round $leaf"
}

# The output stage's bits
# Each bit's two flops, their multiplexers and the inverter behind the main
# flop stand together. The bits go to the leaves from west to east in the
# order of their pins, each leaf taking as many as its room allows.
proc stage_bit_cells {bit} {
  set main [find_flop "u_mig_out_stage.out_data\\\[$bit\\\]\$_DFF_P_"]
  set cells [concat [flop_cells $main] [flop_cells [find_flop "u_mig_out_stage.spare_data_n\\\[$bit\\\]\$_DFF_P_"]]]
  foreach pin [[[$main findITerm QN] getNet] getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [inverts $inst] && [string match u_mig_out_stage.* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set stage_leaves {}
dict for {leaf point} $leaf_point {
  lappend stage_leaves [list [lindex $point 0] $leaf]
}
set stage_leaves [lmap entry [lsort -integer -index 0 $stage_leaves] { lindex $entry 1 }]
set leaf_bits {}
set bit 0
foreach leaf $stage_leaves {
  while {$bit < 256 && [dict get $leaf_room $leaf] >= 2} {
    dict incr leaf_room $leaf -2
    dict lappend leaf_bits $leaf [stage_bit_cells $bit]
    incr bit
  }
}
if {$bit < 256} {
  utl::error FLW 983 "the leaves within ECO_LEAF_AREAS have room for $bit of the output stage's 256 bits"
}
dict for {leaf bits} $leaf_bits {
  place_bits $leaf $bits
  puts $report "output stage: [llength $bits] bits round $leaf"
}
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
foreach flop $new_flops {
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

set added_sinks {}
foreach flop [concat $new_flops $moved_flops] {
  if {![dict exists $flop_leaf [$flop getName]]} {
    utl::error FLW 985 "no leaf was chosen for [$flop getName]"
  }
  set best [dict get $flop_leaf [$flop getName]]
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    dict set old_leaves [[$clock_pin getNet] getName] [$clock_pin getNet]
    $clock_pin disconnect
  }
  $clock_pin connect [$block findNet $best]
  dict incr added_sinks $best
  lappend touched_nets $best
}
dict for {leaf count} $added_sinks {
  puts $report "clock leaf $leaf: $count new sinks"
}

# The old register's leaves now drive nothing, and their wires go.
dict for {name net} $old_leaves {
  lappend touched_nets $name
}

# Scan chains
# Each stage's flops join one core chain of the top after the chain's flop
# nearest the stage, in bands of twelve rows. A chain is followed from its
# scan_in port through the scan pins and the buffers between them, and
# through a slice from its scan_in pin to the scan_out pin of the same chain,
# so that the top's flops on both sides of every slice are candidates.
source $::env(ASB_ROOT)/flow/common/scan_chains.tcl

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set slices 0
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "SI"} {
        set next $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin_name -> slice_chain]} {
        set next [list slice $inst $slice_chain]
      } elseif {[$pin isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next [list buffer $inst]
      }
    }
    if {$next eq ""} {
      utl::info FLW 991 "chain $index: [llength $flops] flops of the top, through $slices slice chains"
      return $flops
    }
    if {[lindex $next 0] eq "buffer"} {
      set net [[output_pin [lindex $next 1]] getNet]
      continue
    }
    if {[lindex $next 0] eq "slice"} {
      lassign $next - slice slice_chain
      set net [[$slice findITerm "scan_out\[$slice_chain\]"] getNet]
      incr slices
      continue
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Within a stage the chain takes the flops leaf by leaf, from the latest
# clock to the earliest, so that no shift path runs into a later clock.
set band_height [expr {12 * 0.27 * $dbu}]
proc chain_order {flops} {
  global flop_leaf leaf_arrival band_height
  set groups {}
  foreach flop $flops {
    dict lappend groups [dict get $flop_leaf [$flop getName]] $flop
  }
  set leaves [lsort -real -decreasing -index 1 [lmap leaf [dict keys $groups] { list $leaf [dict get $leaf_arrival $leaf] }]]
  set order {}
  foreach entry $leaves {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 0]] $band_height 0]
  }
  return $order
}
# The flops go into a chain in front of the scan input or port that takes
# the chain at the entry.
proc splice_chain {entry flops} {
  global block touched_nets
  set previous [$entry getNet]
  $entry disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    lappend touched_nets [$previous getName]
    set previous [output_net $block $flop]
  }
  $entry connect $previous
  lappend touched_nets [$previous getName]
}
foreach {stage chain} [list u_mig_out_stage $::env(ECO_OUTPUT_STAGE_CHAIN)] {
  set flops [lsearch -all -inline -glob [lmap flop $new_flops { $flop getName }] "$stage.*"]
  set flops [chain_order [lmap name $flops { $block findInst $name }]]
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
  splice_chain [$before findITerm SI] $flops
  puts $report "$stage: [llength $flops] flops join chain $chain ([llength $chain_order] flops) between [$after getName] and [$before getName]"
}

# The new input register takes the old one's place in its chain, at the
# first pin that followed the old flops there.
set flops [lmap flop $new_flops { if {![string match u_mig.u_in_held.* [$flop getName]]} continue; set flop }]
set flops [chain_order $flops]
lassign [lindex $chain_exits 0] kind exit
splice_chain $exit $flops
puts $report "u_mig.u_in_held: [llength $flops] flops take the old register's place in its chain, before [expr {$kind eq "iterm" ? "[[$exit getInst] getName]/[[$exit getMTerm] getName]" : [$exit getName]}]"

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
# by name, since later steps may remove some of them
set locked_names [lmap inst $locked { $inst getName }]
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
# The estimate on global routes reads about 10% more wire capacitance than
# extraction, so here the repairs keep to the nets of the ECO. Rev A's other
# nets wait for the repair on extracted wires after detailed routing, which
# takes only what sign-off would see.
set eco_nets {}
foreach name $touched_nets {
  dict set eco_nets $name 1
}
foreach inst [concat $new_cells $movers] {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set eco_nets [[$pin getNet] getName] 1
    }
  }
}
# The migration controls run from registers in the east to the new pins, and
# the logic in front of them is repaired too.
proc fanin_nets {net depth} {
  global eco_nets
  if {$net eq "NULL" || $depth == 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  dict set eco_nets [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
    return
  }
  foreach pin [[$driver getInst] getITerms] {
    if {[$pin isInputSignal]} {
      fanin_nets [$pin getNet] [expr {$depth - 1}]
    }
  }
}
foreach port {mig_in_ready mig_in_credit mig_out_valid} {
  fanin_nets [[$block findBTerm $port] getNet] 24
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts $report "nets kept from the repairs on global routes: [llength $held_nets]"
estimate_parasitics -global_routing

# The budgets again, from the mean arrival over the registers as they now
# stand. Read at the start, before any wire was estimated, the mean came
# out early and input hold looked 20 ps worse than it is.
source $::env(SDC_FILE)
source $::env(PORT_BUDGET_TCL)

# The budgets' script leaves the timer on placement estimates, and the
# repairs below must see the global routes.
estimate_parasitics -global_routing

# The migration controls now run 150 um and more from their registers in the
# east to the north pins. Without a slew limit at the ports repair_design
# leaves those wires unbuffered.
set_max_transition 120 [get_ports {mig_in_ready mig_in_credit mig_out_valid}]
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves -skip_last_gasp -setup_margin 0
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Input pins that meet logic with no buffer, since the ECO took their old
# buffers out, get one beside the pin, as in Rev A's flow.
source $::env(ASB_ROOT)/flow/common/port_buffers.tcl

# The migration controls, whose masks moved, get a buffer beside the pin
# where the repairs left the mask to drive it.
global_route -start_incremental
set output_buffers 0
foreach name {mig_in_ready mig_in_credit mig_out_valid} {
  set net [[$block findBTerm $name] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    lassign [port_point [$block findBTerm $name]] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]] \
      -buffer_name port_out_buffer -net_name port_out_net
    incr output_buffers
  }
}
detailed_placement
global_route -end_incremental
puts $report "migration controls buffered beside their pins: $output_buffers"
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
# The routed setup repair aims 8 ps past zero, since sign-off read the worst
# path 4 ps slower than this session, and changes a few cells at a time: left
# free, it once strung 501 buffers on a 2 ps miss, more than the ECO's share
# of cells allows. The swaps to SLVT and the removal of buffers in series
# below close what is left.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 8 \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] \
  -repair_args {-skip_cell_moves -skip_last_gasp -few_cells} -hold_args {-skip_cell_moves}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb

# Timing as a fresh session reads it
# The routed repair leaves the timer on its own working parasitics, which
# price most nets only roughly, and the budgets still count from a mean
# arrival on global routes, with the lead of input hold. Here the timer
# takes the full extraction and the constraints are read again without the
# lead, as a fresh session on the saved database and sign-off read them.
extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES) -for_timing
unset -nocomplain ::input_hold_lead
source $::env(SDC_FILE)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Paths that detailed routing lengthened
# Detailed routing moves some of Rev A's wires beside the new cells, and a
# few force-return inputs, now at 52% of the period, then miss. The routed
# repair leaves Rev A's locked cells alone, so here each cell of logic on a
# missing path takes the SLVT cell of the same size, which keeps every place
# and wire. Flops and the clock tree stay as they are.
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [dict exists $swapped [get_full_name $cell]]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
          || [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
        continue
      }
      set faster [get_lib_cells -quiet */${base}SL]
      if {$faster eq ""} {
        continue
      }
      replace_cell $cell [lindex $faster 0]
      dict set swapped [get_full_name $cell] $master
      incr count
    }
  }
  utl::info FLW 989 "round $round: [llength $paths] endpoints under 0 ps, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}
puts $report "cells of missing paths swapped to SLVT after routing: [dict size $swapped]"
if {[dict size $swapped]} {
  extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES) -for_timing
}

# Buffers in series on near misses
# Where a path still lies under ECO_CHAIN_SLACK, a buffer whose only load is
# a second buffer drives that buffer's loads itself, and the second goes. On
# frc2_valid the routed repair put a buffer beside the pin ahead of Rev A's
# input buffer, which then drove only a few microns of wire for 24 ps.
# Sign-off read that path 4 ps slower than this session. Delay cells and
# the clock tree are left alone.
proc plain_buffer {inst} {
  expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}
set series_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -slack_max $::env(ECO_CHAIN_SLACK)]
set series_removed {}
set series_nets {}
global_route -start_incremental
foreach path $series_paths {
  set path_insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend path_insts [get_full_name $cell]
    }
  }
  foreach first_name [lrange $path_insts 0 end-1] second_name [lrange $path_insts 1 end] {
    set first [$block findInst $first_name]
    set second [$block findInst $second_name]
    if {$first eq "NULL" || $second eq "NULL" || ![plain_buffer $first] || ![plain_buffer $second]} {
      continue
    }
    set between [[output_pin $first] getNet]
    set loads [lmap pin [$between getITerms] { if {![$pin isInputSignal]} continue; set pin }]
    set after [[output_pin $second] getNet]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $second
        || [llength [$between getBTerms]] > 0 || [llength [$after getBTerms]] > 0} {
      continue
    }
    foreach pin [$after getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $between
      }
    }
    lappend series_removed $second_name
    lappend removed_names $second_name
    odb::dbInst_destroy $second
    odb::dbNet_destroy $after
    lappend series_nets [$between getName]
    puts $report "buffer $second_name after $first_name removed on the path to [get_full_name [get_property [lindex [get_property $path points] end] pin]]"
  }
}
foreach name [lsort -unique $series_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $report "buffers in series removed on paths under $::env(ECO_CHAIN_SLACK) ps: [llength $series_removed]"
if {[llength $series_removed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_series_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES) -for_timing
  set removed_file [open $::env(REPORTS_DIR)/eco_removed.txt w]
  puts $removed_file [join [concat $removed_names $bypassed] \n]
  close $removed_file
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set timing_report_name eco_timing.txt
source $::env(ASB_ROOT)/flow/asb_top_revb/timing_report.tcl

# Fill, supplies and the saved stage
foreach name $locked_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
