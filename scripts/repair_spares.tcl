source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RECORDS OF THE ECO
set spares {}
set record [open $::env(RESULTS_DIR)/eco_spares.txt]
foreach line [split [read $record] \n] {
  if {[llength $line] == 5} { dict set spares [lindex $line 0] [lindex $line 1] }
}
close $record

set record [open $::env(RESULTS_DIR)/eco_repair_places.txt]
set repairs [lmap line [split [read $record] \n] { if {[llength $line] == 4} { set line } else continue }]
close $record

# Worst slack of the paths through a pin at one corner, in ps
proc slack_through {pin side scene} {
  set worst inf
  foreach path_end [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc value {number} {
  expr {$number == inf ? "-" : [format %.1f $number]}
}

# ONE ROW A REPAIR BUFFER
# Places are cell centres in um. Slack is the worst setup at the slow corner through the spare's output, and slews
# are the worst of both corners and edges, the load's being the worst over the output net's load pins.
set out [open $::env(REPAIR_REPORT) w]
set columns {%-24s %-20s %-8s %-8s %8s %8s %8s %8s %9s %9s %8s %8s %8s}
puts $out [format $columns repair spare "repair" "spare" "repair_x" "repair_y" "spare_x" "spare_y" "distance" "slack" "slew_in" "slew_out" "slew_load"]
set total 0.0
set worst inf
foreach entry $repairs {
  lassign $entry name master repair_x repair_y
  set spare [dict get $spares $name]
  set inst [$block findInst $spare]
  set box [$inst getBBox]
  set spare_x [expr {[$box xCenter] / double($dbu)}]
  set spare_y [expr {[$box yCenter] / double($dbu)}]
  set distance [expr {abs($spare_x - $repair_x) + abs($spare_y - $repair_y)}]
  set output [get_pins $spare/Y]
  set slack [slack_through $output max slow]
  set load_slew 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_slew [expr {max($load_slew, [get_property $pin slew_max])}]
  }
  puts $out [format $columns $name $spare [string map {_ASAP7_75t_R {}} $master] \
    [string map {_ASAP7_75t_R {}} [[$inst getMaster] getName]] [format %.2f $repair_x] [format %.2f $repair_y] \
    [format %.2f $spare_x] [format %.2f $spare_y] [format %.2f $distance] [value $slack] \
    [value [get_property [get_pins $spare/A] slew_max]] [value [get_property $output slew_max]] [value $load_slew]]
  set total [expr {$total + $distance}]
  set worst [expr {min($worst, $slack)}]
}
puts $out [format "%d repair buffers on spares, %.2f um from repair's places in all, worst slack %s ps" \
  [llength $repairs] $total [value $worst]]
close $out
