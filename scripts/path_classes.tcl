# Run in the layout flow with PATH_STAGE (such as 5_1_grt or 6_final), PATH_OUT and, for a routed stage, PATH_SPEF:
# every setup endpoint at the slow corner with less than PATH_SLACK_MAX ps (0 unless given) and its worst path, one
# line each, for scripts/path_classes.py to tabulate. A step that ends on a cell's input pin or a port is wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_STAGE).odb $::env(PATH_STAGE).sdc
# Before the tree the clocks stay ideal
if {![string match {[23]_*} $::env(PATH_STAGE)]} { set_propagated_clock [all_clocks] }
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(PATH_SPEF) }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set out [open $::env(PATH_OUT) w]
puts $out "# stage $::env(PATH_STAGE): [llength $paths] setup endpoints under $slack_max ps at the slow corner"
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set wire 0.0
  set cell 0.0
  set depth 0
  set cells {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin is_port]} {
        set wire [expr {$wire + $step}]
      } elseif {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr depth
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    set previous $arrival
  }
  set launch [expr {[get_property [lindex $points 0] arrival]}]
  puts $out [format "%.1f|%s|%s|%d|%.1f|%.1f|%.1f|%s" $slack $start $end $depth $cell $wire $launch [join $cells ,]]
}

# PORTS
# The worst path from and to each interface's ports, whatever its slack, with its delay inside the block
foreach {interface pattern} {tmv {tmv_*} parser {hdr_* sel_* lst_*} apb {apb_*} scan {scan_in* scan_out*}} {
  foreach direction {from to} {
    set ports [get_ports $pattern -filter "direction == [expr {$direction eq {from} ? {input} : {output}}]"]
    if {![llength $ports]} continue
    set path [lindex [find_timing_paths -path_delay max -$direction $ports -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} continue
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    puts $out [format "port|%s %s|%.1f|%s|%s|%.1f" $interface $direction [get_property $path slack] \
      [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]] \
      [expr {$last - $first}]]
  }
}
close $out
puts "path classes: [llength $paths] endpoints under $slack_max ps written to $::env(PATH_OUT)"
