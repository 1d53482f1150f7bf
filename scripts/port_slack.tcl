# Worst setup and hold slack of every port, in ps, or - where no path is timed; sourced by the layout's session and
# by the model check so that both measure alike
proc write_port_slack {file_name} {
  set out [open $file_name w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      lappend slacks [expr {$path_end eq "" ? "-" : [format %.2f [get_property $path_end slack]]}]
    }
    puts $out "[get_full_name $port] [join $slacks]"
  }
  close $out
}
