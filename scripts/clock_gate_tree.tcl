# Run in the layout flow with CLOCK_STAGE (4_cts or 6_final), and CLOCK_SPEF for a routed stage: each clock gate of
# clk with its clock pin's arrival, the box of its registers and their latest arrival, and the path to the latest sinks.
# With CLOCK_GATE_SINKS (a pattern of gate instance names), each register of those gates with its place and arrival.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(CLOCK_SPEF) }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ::arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return -1 }
  return [expr {($early + $late) / 2}]
}

proc ::driver {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}

# Sinks below a net through buffers and inverters, each as {inst depth}
proc ::sinks_below {net depth} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} { lappend sinks {*}[::sinks_below $out [expr {$depth + 1}]] }
    } else {
      lappend sinks [list $term $depth]
    }
  }
  return $sinks
}

proc ::term_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }

proc ::xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# GATES
set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set clock_at [::arrival "[$inst getName]/CLK"]
  if {$clock_at < 0} continue
  set xs {}
  set ys {}
  set latest 0
  set earliest 1e9
  set deepest 0
  set count 0
  foreach sink [::sinks_below $out 0] {
    lassign $sink term depth
    if {[$term getIoType] ne "INPUT"} continue
    lassign [::xy [$term getInst]] x y
    lappend xs $x
    lappend ys $y
    set at [::arrival [::term_name $term]]
    if {$at < 0} continue
    if {[info exists ::env(CLOCK_GATE_SINKS)] && [string match $::env(CLOCK_GATE_SINKS) [$inst getName]]} {
      puts [format "register %s %.1f %.1f %.1f %s" [$inst getName] $x $y $at [[$term getInst] getName]]
    }
    set latest [expr {max($latest, $at)}]
    set earliest [expr {min($earliest, $at)}]
    set deepest [expr {max($deepest, $depth)}]
    incr count
  }
  if {!$count} continue
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  lassign [::xy $inst] gate_x gate_y
  lappend rows [list $latest $clock_at $earliest $count $deepest \
    [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] $gate_x $gate_y [$inst getName]]
}
puts "gates: [llength $rows]"
puts [format "%-8s %-8s %-8s %6s %5s %15s %15s  %s" latest gate_clk earliest sinks depth "box um" "gate at um" name]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row latest clock_at earliest count deepest width height x y name
  puts [format "gate %7.1f %7.1f %7.1f %6d %5d %6.0f x %6.0f %6.1f, %6.1f  %s" \
    $latest $clock_at $earliest $count $deepest $width $height $x $y $name]
}

# LATEST SINKS
# Every sink of clk with the cells of its path from the root, latest first
set times {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  set at [::arrival [get_full_name $pin]]
  if {$at >= 0} { lappend times [list $at [get_full_name $pin]] }
}
set times [lsort -real -decreasing -index 0 $times]
puts "sinks: [llength $times], earliest [lindex $times end 0], latest [lindex $times 0 0]"
set latest_register ""
set latest_sram ""
foreach entry $times {
  set is_sram [string match */clk [lindex $entry 1]]
  if {$is_sram && $latest_sram eq ""} { set latest_sram $entry }
  if {!$is_sram && $latest_register eq ""} { set latest_register $entry }
}
puts [format "latest register %.1f ps (%s), latest SRAM %.1f ps (%s)" [lindex $latest_register 0] [lindex $latest_register 1] \
  [lindex $latest_sram 0] [lindex $latest_sram 1]]
foreach entry [lrange $times 0 [expr {[info exists ::env(CLOCK_PATHS)] ? $::env(CLOCK_PATHS) : 5}]] {
  lassign $entry at name
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [::xy $inst] x y
  puts [format "sink %.1f ps at %.1f, %.1f um: %s" $at $x $y $name]
  set net [$term getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver [::driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    lassign [::xy $cell] x y
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set in_term [$cell findITerm $input]
    if {$in_term eq "NULL"} break
    set path [linsert $path 0 [format "  %-22s %6.1f ps at %6.1f, %6.1f  %s" [[$cell getMaster] getName] \
      [::arrival "[$cell getName]/$input"] $x $y [$cell getName]]]
    set net [$in_term getNet]
  }
  puts [join $path \n]
}
