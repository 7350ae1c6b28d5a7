# Input hold against the mean clock arrival over both levels' registers

# The top's sign-off counts port budgets from the mean arrival at the top's
# own registers, since it sees the slices only through their views. Flat
# timing counts from the mean over every register, and the slices' registers
# come earlier than the top's, so that mean was 7 ps earlier at the fast
# corner and two migration inputs missed hold flat. The flow repairs input
# hold against the earlier mean: the slices' registers count at their clock
# pin's arrival plus the mean insertion delay that their views' step records.
set views $::env(ASB_SLICE_ABSTRACT)
foreach corner {slow fast} {
  source $views/asb_slice_insertion_$corner.tcl
}

proc slice_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 933 "no rising core_clk arrival at $pin at the $corner corner"
  }
  expr {($early + $late) / 2}
}

set top_sinks [::clock_arrival::sinks core_clk]
foreach corner {slow fast} {
  if {![dict exists $top_sinks $corner]} {
    utl::error FLW 935 "no register arrivals at the $corner corner"
  }
  set pins [dict get $top_sinks $corner]
  set top_mean [::clock_arrival::mean $pins]
  set sum [expr {$top_mean * [dict size $pins]}]
  set count [dict size $pins]
  foreach pin [get_pins u_slice*/core_clk] {
    set slice_mean [expr {[slice_pin_arrival $pin $corner] + $::slice_insertion($corner)}]
    set sum [expr {$sum + $slice_mean * $::slice_registers}]
    incr count $::slice_registers
  }
  set lead($corner) [expr {$top_mean - $sum / $count}]
  utl::info FLW 936 [format "%s corner: mean register arrival %.1f ps at the top, %.1f ps over both levels" \
    $corner $top_mean [expr {$sum / $count}]]
}

# One input delay serves both corners, and the fast corner's lead is taken.
# The slow corner's is about twice as long, but the input paths are slower
# there too. Without any lead the rebuild of 41e3b4d missed flat hold by
# 5.5 ps at the slow corner and 2.1 ps at the fast one, and the fast lead of
# about 10 ps covers both.
set ::input_hold_lead [expr {max(0.0, $lead(fast))}]

# The port budgets again, with the lead
utl::info FLW 937 [format "input hold repaired %.1f ps ahead of the top's mean" $::input_hold_lead]
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
