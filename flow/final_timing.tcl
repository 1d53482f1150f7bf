# PARASITICS BY CORNER
# The stock report reads the extracted file once, which leaves the fast corner's hold a few ps off sign-off's
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SUMMARY
set summary [open $::env(REPORTS_DIR)/6_timing.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst inf
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    set total 0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path_end slack]}]
      incr failing
    }
    puts $summary [format "%s %s wns %.1f ps, tns %.1f ps, %d failing endpoints" $corner $check $worst $total $failing]
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_electrical.txt
