# Run in the layout flow with CLOCK_STAGE (such as 4_cts or 6_final), INSERTION_LIMIT and SKEW_LIMIT in ps, and
# CLOCK_SPEF for a routed stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  # The routed layout, with the parasitics extracted from it at each corner
  foreach corner {slow fast} { read_spef -corner $corner $::env(CLOCK_SPEF) }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set corner slow

# SINKS
# Every register's clock pin and every SRAM's. The insertion delay is the latest sink's late arrival, with the
# block's derates as the constraints set them; the arrival midway between early and late, in which the derates
# cancel, is printed beside it and not judged. The skew is the timer's, with the same derates and its reconvergence
# credit and without the clock uncertainty, between the registers and SRAMs of each timed check, the larger of setup
# and hold. The clock gates are nodes of the tree, not its sinks: their enable checks, whose clock pins sit
# about 150 ps up the tree, are taken out of the skew report.
set failed 0
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_disable_timing -from CLK -to ENA $gates
  set_disable_timing -from CLK -to SE $gates
}

proc ::timer_skew {clock kind corner} {
  with_output_to_variable text [list report_clock_skew -$kind -clock $clock -scene $corner -digits 3]
  if {![regexp "(-?\\d+\\.\\d+) $kind skew" $text -> total]} { return "" }
  # A clock without uncertainty has no such line
  set uncertainty 0
  regexp {(-?\d+\.\d+) clock uncertainty} $text -> uncertainty
  return [expr {abs($total - $uncertainty)}]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set sinks [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins]
  set times {}
  set midway {}
  set macros 0
  foreach pin $sinks {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      puts "FAIL  $name: no early and late arrival could be read at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend times [list $late $early [get_full_name $pin]]
    lappend midway [expr {($early + $late) / 2}]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} { incr macros }
  }
  if {![llength $times]} continue
  set times [lsort -real -index 0 $times]
  lassign [lindex $times end] last last_early last_pin
  set first_pin [lindex [lsort -real -index 1 $times] 0 2]
  set midway_last [lindex [lsort -real $midway] end]
  set setup_skew [::timer_skew $name setup $corner]
  set hold_skew [::timer_skew $name hold $corner]
  if {$setup_skew eq "" || $hold_skew eq ""} {
    puts "FAIL  $name: no setup or hold skew in the timer's report"
    set failed 1
    continue
  }
  set skew [expr {max($setup_skew, $hold_skew)}]
  set verdict PASS
  if {$last > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s  %s: insertion %.1f ps late (limit %s; midway %.1f ps), skew %.1f ps (limit %s; setup %.1f, hold %.1f), %d sinks with %d SRAMs, earliest %s, latest %s" \
    $verdict $name $last $insertion_limit $midway_last $skew $skew_limit $setup_skew $hold_skew [llength $times] $macros \
    $first_pin $last_pin]
}
exit $failed
