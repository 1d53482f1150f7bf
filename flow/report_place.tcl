source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set out_dir $::env(PLACE_DIR)
set block [ord::get_db_block]

# LAYOUT FILES
write_def $out_dir/napoli.def
write_verilog -remove_cells {TAPCELL*} $out_dir/napoli.v

# CELLS BY CLASS
set classes {flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 taps 0 ties 0 macros 0}
set flavours {L 0 R 0 SL 0}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob $name {
    SDF* - DFF* { dict incr classes flops }
    ICG* { dict incr classes clock_gates }
    BUF* - HB* { dict incr classes buffers }
    INV* { dict incr classes inverters }
    TAPCELL* { dict incr classes taps }
    TIE* { dict incr classes ties }
    fakeram* { dict incr classes macros }
    default { dict incr classes logic }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr flavours $flavour }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set flavoured 0
dict for {flavour count} $flavours { incr flavoured $count }

# TIMING
# Failing endpoints grouped by the unit that holds the endpoint, with each unit's worst path
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  set end [get_full_name [get_property $path_end endpoint]]
  set unit [expr {[string match *.* $end] ? [lindex [split $end .] 0] : "(top)"}]
  if {![info exists failing($unit)]} {
    set failing($unit) 0
    set worst($unit) [list $slack [get_full_name [get_property $path_end startpoint]] $end]
  }
  incr failing($unit)
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps (slow corner, placement parasitics)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "core %.2f x %.2f um, utilisation %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
dict for {class count} $classes { puts $summary "cells $class $count" }
dict for {flavour count} $flavours { puts $summary [format "flavour %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $flavoured}]] }
puts $summary "failing endpoints by unit: count, worst slack, worst path"
foreach unit [lsort [array names failing]] {
  lassign $worst($unit) slack start end
  puts $summary [format "  %-22s %6d %8.1f  %s -> %s" $unit $failing($unit) $slack $start $end]
}
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
check_setup -verbose > $out_dir/check_setup.txt

# CONGESTION
check_routability -allow_congestion -report_file $out_dir/congestion.rpt

# STAGE CHECKS
set faults {}
with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup -> count]} {
  lappend faults "$count unconstrained endpoints"
}

set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend faults "[$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [$inst getName] $box
}

set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open }
  }
}
if {$open} { lappend faults "$open supply pins on no net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "$net grid: $message" }
}

if {[llength $faults]} {
  puts "STAGE CHECKS FAILED"
  foreach fault $faults { puts "  $fault" }
  exit 1
}
puts "stage checks: clean"
