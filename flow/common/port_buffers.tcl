# Input ports whose buffer the repairs took out get one again
# A repair can remove the buffer of an input port, which leaves the pin's
# wire on a register, a case that sign-off fails and that missed hold at the
# top. At the end of global routing each such port gets a buffer beside its
# pin, placed and globally routed with the rest, so that detailed routing
# wires it like any net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

global_route -start_incremental
set rebuffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    incr rebuffered
  }
}
detailed_placement
global_route -end_incremental
utl::info FLW 930 "$rebuffered input ports buffered again"
