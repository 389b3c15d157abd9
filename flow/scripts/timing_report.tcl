# slow-corner setup and fast-corner hold of the loaded design, with the constraints' clock gates,
# derates and uncertainty, into one report
proc timing_report {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    puts $report [format "corner %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end >> $path
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $path
  puts "timing_report: [exec head -3 $path]"
}
