# Power of one level by group of cells, on the sign-off workload, and the clock gate of every flop

set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "POWER BREAKDOWN FAIL: $::level: $message"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Inputs
foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    fail "$::env($name) not found"
  }
}
set blocks [expr {[info exists ::env(POWER_BLOCKS)] ? $::env(POWER_BLOCKS) : {}}]
set block_libs [expr {[info exists ::env(POWER_BLOCK_LIBS)] ? $::env(POWER_BLOCK_LIBS) : {}}]
foreach file $block_libs {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# Typical corner, every flavour
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib*]] 0]
  }
}

# The timer drops the annotated activity of every load behind a clocked
# output, so the read arcs of each memory and block are made combinational
# in a copy.
proc read_combinational {source} {
  set channel [open $source]
  set liberty [read $channel]
  close $channel
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $liberty {timing_type : combinational} liberty
  set copy $::out/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $liberty
  close $channel
  read_liberty $copy
}

file mkdir $out
set macros $::env(POWER_MACROS)
foreach macro $macros {
  read_combinational $lib_dir/$macro.lib
}
foreach file $block_libs {
  read_combinational $file
}

read_verilog $::env(POWER_NETLIST)
link_design $level

# Parasitics, every net
read_spef $::env(POWER_SPEF)
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $report -> reported listed]} {
  fail "no parasitic annotation report"
}

# A driver with no load has no wire, so no parasitics either (an unused
# memory output or the carry out of an adder).
foreach name [string trim $listed] {
  set listed_driver($name) 1
}
set unannotated {}
set dangling 0
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set name [get_full_name $pin]
  if {![info exists listed_driver($name)]} continue
  unset listed_driver($name)
  set net [$pin net]
  if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter {direction != output}]]
                         || [llength [get_ports -quiet -of_objects $net]])} {
    lappend unannotated $name
  } else {
    incr dangling
  }
}
set unannotated [concat $unannotated [array names listed_driver]]
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets have no parasitics in $::env(POWER_SPEF), such as [lrange $unannotated 0 2]"
}
if {$dangling != $reported} {
  fail "the parasitic annotation report lists $reported drivers, and $dangling were found"
}

# Drivers and loads of the ports only. The written SDC names the slow
# library of the driving cell, which is not loaded here, so that is dropped.
# Clocks are left out too, because the timer would run an ungated clock at
# its full rate wherever the workload stops it.
set sdc [open $::env(POWER_SDC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set port_lines 0
foreach line [split $text "\n"] {
  if {[regexp {^set_(load|driving_cell|drive|input_transition) .*\[get_ports } $line]} {
    regsub { -library \S+} $line {} line
    eval $line
    incr port_lines
  }
}
if {$port_lines == 0} {
  fail "no port load or driver in $::env(POWER_SDC)"
}

# Activity of the workload, on every pin. The sign-off's activity file keeps
# its table in the namespace so, which must exist before it is read.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    fail "no Liberty for [get_property $inst ref_name]"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend missing [plain $pin]
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of $pins pins have no activity from $::env(POWER_ACTIVITY), such as [lrange $missing 0 2]"
}

# Power of each instance, before any clock is defined
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set power([plain $inst]) [lrange [sta::instance_power $inst $scene] 0 3]
}

# Groups. The clock network is every cell with a clock on an output, so the
# clocks are read now. The copied memory and block views would carry the
# clock on through their read arcs, so their instances are cut out first.
foreach inst [sta::network_leaf_instances] {
  set ref [get_property $inst ref_name]
  if {$ref in $macros} {
    set kind_of([plain $inst]) macro
    set_disable_timing $inst
  } elseif {$ref in $blocks} {
    set kind_of([plain $inst]) block
    set_disable_timing $inst
  }
}
foreach line [split $text "\n"] {
  if {[regexp {^(create_clock|create_generated_clock) } $line]} {
    eval $line
  }
}
foreach inst [all_registers -cells] {
  set kind_of([plain $inst]) sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set kind_of([plain [$pin instance]]) clock
  }
}

# Sums by group
set table [open $out/$level.instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name {clock sequential macro combinational block} {
  set count($name) 0
  set sum($name) {0 0 0 0}
}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set kind [expr {[info exists kind_of($name)] ? $kind_of($name) : "combinational"}]
  puts $table [join [list $name [get_property $inst ref_name] $kind {*}$power($name)] \t]
  incr count($kind)
  set sum($kind) [lmap a $sum($kind) b $power($name) {expr {$a + $b}}]
}
close $table
foreach name {clock sequential macro combinational} {
  if {$count($name) == 0} {
    fail "no instance in the group $name"
  }
}
set summary [open $out/$level.groups.tsv w]
puts $summary "group\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach name {clock sequential macro combinational block} {
  if {$name eq "block" && $count(block) == 0} continue
  puts $summary [join [list $name $count($name) {*}[lmap watts $sum($name) {format %.4f [expr {$watts * 1e3}]}]] \t]
}
close $summary

# Clock gate of every flop. Latches and the gates' own latches are not
# flops. The clock is followed back through buffers and inverters only.
proc clock_gate {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return -
  }
  if {[info exists ::gate_of($net)]} {
    return $::gate_of($net)
  }
  set gate -
  foreach driver [get_pins -quiet -of_objects $net -filter {direction == output}] {
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    if {[string match ICGx*_ASAP7* [get_name $cell]]} {
      set gate [plain $inst]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach input [get_pins -quiet -of_objects $inst -filter {direction == input}] {
        set gate [clock_gate $input]
      }
    }
  }
  set ::gate_of($net) $gate
  return $gate
}

set flops [open $out/$level.flops.tsv w]
puts $flops "flop\tcell\tgate"
set flop_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  if {[string match ICGx*_ASAP7* $cell] || $cell in $macros || $cell in $blocks} continue
  puts $flops [join [list [plain $inst] $cell [clock_gate $pin]] \t]
  incr flop_count
}
close $flops
if {$flop_count == 0} {
  fail "no flop found"
}
puts "$level: $pins pins annotated, $flop_count flops"
