# Routed timing with the extracted parasitics read for each corner

# The stock report reads the SPEF once, which left hold at the fast corner a few ps off
# sign-off's. We read it for each corner and report each on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_timing_corners.rpt
sta::redirect_file_begin $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  puts "Corner $corner, setup and hold by path group"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_clock_skew
sta::redirect_file_end
puts [exec cat $report]
