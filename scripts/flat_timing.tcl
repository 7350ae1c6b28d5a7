# Flat timing of the hierarchy at one corner and mode, with the worst paths

source [file dirname [info script]]/flat_read.tcl

set out $::env(FLAT_OUT)
set paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]

set summary [open $out/${mode}_${corner}.txt w]
proc report {line} {
  puts $line
  puts $::summary $line
}

# Worst paths
report_checks -path_delay max -group_path_count $paths -fields {slew cap fanout} -digits 1 \
  > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count $paths -fields {slew cap fanout} -digits 1 \
  > $out/${mode}_${corner}_hold.rpt

# Setup is judged at the slow corner, hold at both.
set failed 0
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set judged [expr {$check eq "hold" || $corner eq "slow"}]
  set verdict [expr {!$judged ? "not judged" : $worst >= 0 ? "met" : "missed"}]
  report [format "%-5s %-4s %-5s worst %8.1f ps  total %10.1f ps  %s" $mode $corner $check $worst $total $verdict]
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path_end ne ""} {
    report "  from [get_full_name [get_property $path_end startpoint]]"
    report "  to   [get_full_name [get_property $path_end endpoint]]"
  }
  if {$verdict eq "missed"} {
    set failed 1
  }
}
report "TIMING $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
close $summary
exit $failed
