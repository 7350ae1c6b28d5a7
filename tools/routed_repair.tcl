# Timing repair on the routed design
# The repairs before routing work on estimated wires, and hold repair there
# padded a few port paths that the extracted wires then made too slow. The
# last misses of both corners are mended on the extracted design, with the
# wires of changed cells routed again.
source [file join [file dirname [info script]] .. flow asb_slice dont_use.tcl]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Earlier repairs can take out the buffer of an input port, which leaves the
# pin's wire on a register. Each such port gets a buffer beside its pin again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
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
utl::info FLW 930 "$rebuffered input ports buffered again"

repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)]
