# Final timing by corner

# Read the parasitics for each corner
# The stock report reads the SPEF once, which leaves the fast corner on the slow
# annotation. ASAP7 has one rule set, so one file serves both corners.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report each corner
foreach corner $::env(CORNERS) {
  puts "Final timing at the $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
  set report $::env(REPORTS_DIR)/6_final_$corner.rpt
  report_checks -path_delay min_max -scenes $corner -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $report
  puts "Paths and electrical violations in $report"
}

# Report the clock tree
report_clock_skew
report_clock_latency
