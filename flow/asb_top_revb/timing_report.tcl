# Timing summary of Rev B's top, the same in the ECO and in a fresh session
set timing_file [open $::env(REPORTS_DIR)/$timing_report_name w]
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 2}
  if {![regexp {worst slack \S+ ([-\d.]+)} $text -> slack]} {
    utl::error FLW 994 "no worst slack in: $text"
  }
  puts $timing_file [format "%-4s worst slack %8.2f" $side $slack]
}
foreach side {max min} {
  foreach port {mig_in_ready mig_in_credit mig_out_valid mig_out_ready mig_in_valid frc2_data[17] pos_valid step_done_valid} {
    foreach path [find_timing_paths -path_delay $side -through [get_ports $port] -group_path_count 1] {
      puts $timing_file [format "%-4s %-16s slack %8.2f" $side $port [get_property $path slack]]
    }
  }
}
close $timing_file
