source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# WORST SLACK
set out [open $::env(BANK_REPORT) w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst inf
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    puts $out [format "%s %s worst slack %.1f ps" $corner $check $worst]
  }
}
close $out

# BANK LOOP
report_checks -path_delay max -scenes slow -to [get_pins u_mv_bank.*/D] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(BANK_REPORT)
report_checks -path_delay min -scenes fast -to [get_pins u_mv_bank.*/D] -digits 1 >> $::env(BANK_REPORT)
