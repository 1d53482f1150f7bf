# SIZING BEFORE BUFFERING
# Synthesis leaves the drivers of wide nets at their smallest size, and repair_design buffered some 3,700 of those
# nets at this stage (5,800 buffers). Each driver of a net that breaks the slew or capacitance limit is first sized
# up one step in its own family and flavour, in rounds, and repair_design then buffers only what sizing could not
# mend. The scan enable is left to repair_design, which builds its tree.
proc ::violating_drivers {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] eq "scan_en"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  return [dict keys $drivers]
}

proc ::next_size {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)([a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> family size suffix flavour]} { return "" }
  if {[regexp {^(ICG|TIE)} $family]} { return "" }
  set options {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    if {![regexp "^${family}x(\\d+)(\[a-z\]*)_ASAP7" [get_name $cell] -> other other_suffix]} continue
    if {$other > $size && ![string match *p* $other_suffix]} { lappend options [list $other [get_name $cell]] }
  }
  if {![llength $options]} { return "" }
  return [lindex [lsort -integer -index 0 $options] 0 1]
}

estimate_parasitics -placement
set sized 0
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach name [::violating_drivers] {
    set inst [get_cells $name]
    set next [::next_size [get_property $inst ref_name]]
    if {$next eq ""} continue
    replace_cell $inst $next
    incr changed
  }
  incr sized $changed
  estimate_parasitics -placement
  if {!$changed} break
}
puts "sizing before buffering: $sized steps in $round rounds, [llength [::violating_drivers]] drivers left to buffer"
