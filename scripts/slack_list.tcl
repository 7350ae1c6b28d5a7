# Every setup endpoint of a level below a slack, at one corner in func, with
# its startpoint, for scripts/slack_groups.py to sort by group
#
# SLACK_DB      the level's database (placed, or final)
# SLACK_LIBS    the corner's Liberty files, the macros' and blocks' views among them
# SLACK_SDC     the level's constraints, read in func with the clock tree built
# SLACK_SPEF    parasitics to read; without it, wires are estimated from the placement
# SLACK_RC      with no SPEF, a script of set_wire_rc and set_layer_rc to source first
# SLACK_BLOCKS  pairs of module and SPEF, read under each instance of the module
# SLACK_MAX_PS  endpoints with less setup slack than this are listed
# SLACK_OUT     the list, one endpoint a line

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_DB)

set routed [expr {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(SLACK_SPEF)
  foreach {module spef} [expr {[info exists ::env(SLACK_BLOCKS)] ? $::env(SLACK_BLOCKS) : {}}] {
    foreach inst [get_cells -hierarchical -filter "ref_name == $module"] {
      read_spef -path [get_full_name $inst] $spef
    }
  }
}

set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$routed ? 1 : 0}]
read_sdc $::env(SLACK_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  source $::env(SLACK_RC)
  estimate_parasitics -placement
}

# A pin's kind: a port, a macro's or block's pin, or a cell's pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fake* $cell] || [string match asb_* $cell]} {
    return macro:$cell
  }
  return cell:$cell
}

# Times in the libraries' unit, a ps of which is ps_unit
set ps_unit [sta::time_sta_ui 1e-12]
set limit [expr {$::env(SLACK_MAX_PS) * $ps_unit}]
set out [open $::env(SLACK_OUT) w]
puts $out "# endpoints with setup slack under $::env(SLACK_MAX_PS) ps in func at the slow corner, [expr {$routed ? {routed} : {placed}}]; written by scripts/slack_list.tcl"
puts $out "# database $::env(SLACK_DB)"
puts $out "# slack_ps\tstartpoint\tstart_kind\tendpoint\tend_kind\tstart_clock\tend_clock"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $limit -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%s" [expr {[get_property $path_end slack] / $ps_unit}] \
    [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
  incr count
}
close $out
puts "SLACK LIST $count endpoints under $::env(SLACK_MAX_PS) ps"
