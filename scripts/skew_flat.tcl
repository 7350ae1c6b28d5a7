# Core clock skew over every register of the hierarchy at one corner

source [file dirname [info script]]/flat_read.tcl

set summary [open $::env(FLAT_OUT)/${mode}_$corner.txt w]
proc report {line} {
  puts $line
  puts $::summary $line
}

set clock [expr {[info exists ::env(FLAT_CLOCK)] ? $::env(FLAT_CLOCK) : "core_clk"}]
set limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 100.0}]

# Insertion delay of each flip-flop, midway between early and late arrival
# Clock gates and memories are no registers of the tree and are left out.
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell_name [get_property [$pin instance] ref_name]
  if {![string match *_ASAP7_75t_* $cell_name] || [string match ICG* $cell_name]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set name [get_full_name $pin]
  set level $::env(FLAT_TOP)
  foreach block $blocks {
    if {[string first "$block/" $name] == 0} {
      set level $block
    }
  }
  dict lappend arrivals $level $arrival
}

# Insertion delay of each level
report [format "%-24s %9s %9s %9s %9s" "$corner corner" registers "min ps" "mean ps" "max ps"]
set all {}
dict for {level values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  report [format "%-24s %9d %9.1f %9.1f %9.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  lappend all {*}$values
}
if {![llength $all]} {
  report "SKEW $corner FAIL: no register of $clock found"
  exit 1
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
report [format "SKEW %s %s: %.1f ps over %d registers of %s (limit %g ps)" $corner $verdict $skew [llength $all] $clock $limit]
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
