# Final timing with the extracted parasitics read for each corner
# The flow reads its SPEF once for all corners. Read once for each corner, as
# sign-off reads its parasitics, the fast corner's hold came within a ps of
# sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 920 "timing of each corner in $report"
