# Run through the flow's run target with one corner in CORNERS, and VIEW_ODB, VIEW_SPEF, VIEW_SDC, VIEW_ARRIVAL;
# VIEW_LIB, VIEW_LIBRARY, VIEW_PORTS, VIEW_SLACK and VIEW_SCRIPTS add the timing model
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# The constraints count port budgets from the tree, so they are read as after clock tree synthesis. The loads of the
# SDC come before the parasitics, which would otherwise time them wrongly.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)

proc is_macro {instance} {
  return [[[ord::get_db] findMaster [get_property $instance ref_name]] isBlock]
}

# CLOCK ARRIVAL
# Rising-edge registers only, macros and clock gates left out, each timed midway between early and late so that the
# derates cancel
set out [open $::env(VIEW_ARRIVAL) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [lindex [$clock waveform] 0]
  set head "($name ^) r "
  set times {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[is_macro $cell]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2 - $edge}]
  }
  if {![llength $times]} { error "$name reaches no register" }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%s %s %.2f %d %.2f %.2f" $name $corner $mean [llength $times] [lindex $times 0] [lindex $times end]]
  puts [format "%s at %s: clock arrival mean %.2f ps, %.2f to %.2f ps over %d registers" $name $corner $mean \
    [lindex $times 0] [lindex $times end] [llength $times]]
}
close $out

if {![info exists ::env(VIEW_LIB)]} { exit }

# PORTS
# Each port with its late and early paths, and whether any of them meets a macro, whose view is typical only
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} { lappend macros [$instance getName] }
}
set macros [get_cells $macros]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
if {![llength [find_timing_paths -from $macros -path_delay max -group_path_count 1]]
    || ![llength [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 1]]} {
  error "no timed path from or to the macros"
}
set out [open $::env(VIEW_PORTS) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [list -from $port]
    set macro_ends [list -from $port -to $macro_inputs]
  } else {
    set ends [list -to $port]
    set macro_ends [list -from $macros -to $port]
  }
  set late [llength [find_timing_paths {*}$ends -path_delay max -group_path_count 1]]
  set early [llength [find_timing_paths {*}$ends -path_delay min -group_path_count 1]]
  set sram [llength [find_timing_paths {*}$macro_ends -path_delay min_max -group_path_count 1]]
  puts $out "$direction [get_full_name $port] $late $early $sram"
}

# BINDING PATHS OF THE MINIMUM PERIOD
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [all_registers -clock $name -clock_pins]
  set path_end [lindex [find_timing_paths -from $registers -to [all_registers -clock $name -data_pins] \
    -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} { error "no register path of $name" }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set sram [expr {[is_macro [$start instance]] || [is_macro [$end instance]]}]
  puts $out [format "period %s %.2f %d %s %s" $name [get_property $path_end slack] $sram [get_full_name $start] \
    [get_full_name $end]]
}
close $out

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name napoli $::env(VIEW_LIB)

# PORT SLACK
# The model's check times the same ports against these
source $::env(VIEW_SCRIPTS)/port_slack.tcl
write_port_slack $::env(VIEW_SLACK)
