# Run in the layout flow on 6_final with its SPEF (CLOCK_SPEF): the clk tree by level, and the arrivals of free and
# gated registers and of the SRAMs at SS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(CLOCK_SPEF) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::arrival {pin {corner slow}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at $pin" }
  return [expr {($early + $late) / 2}]
}

proc ::stats {label values} {
  if {![llength $values]} { error "clock structure: no $label" }
  set values [lsort -real $values]
  set sum 0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "arrival %-16s %6d sinks, min %.1f, mean %.1f, max %.1f ps" $label [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# TREE BY LEVEL
# Walk from the clk port through buffers and clock gates; a sink is any other clock pin
set root_net [[$block findBTerm clk] getNet]
set level 0
set nets [list $root_net]
set tree_cells 0
set sink_level {}
array set levels {}
while {[llength $nets]} {
  set next {}
  set buffers 0
  set gates 0
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} continue
        if {[string match ICG* $master]} { incr gates } else { incr buffers }
        if {$level == 0} {
          lassign [$inst getLocation] x y
          puts [format "root cell %s (%s) at %.1f, %.1f um" [$inst getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      } else {
        lappend sink_level $level
      }
    }
  }
  incr level
  if {$buffers || $gates} { puts [format "level %d: %d buffers, %d clock gates" $level $buffers $gates] }
  incr tree_cells [expr {$buffers + $gates}]
  set nets $next
}
puts "tree cells: $tree_cells"
foreach depth [lsort -integer -unique $sink_level] {
  puts [format "sinks behind %d tree cells: %d" $depth [llength [lsearch -all $sink_level $depth]]]
}

# FREE AND GATED REGISTERS, SRAMS
set free {}
set gated {}
set srams {}
set free_fast {}
set gated_fast {}
set srams_fast {}
set gated_srams 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  set inst [$block findInst [get_full_name $cell]]
  set block_cell [[$inst getMaster] isBlock]
  set gated_path 0
  set net [[$inst findITerm [expr {$block_cell ? "clk" : "CLK"}]] getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} { set gated_path 1; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$block_cell} {
    lappend srams [::arrival $pin]
    lappend srams_fast [::arrival $pin fast]
    incr gated_srams $gated_path
  } elseif {$gated_path} {
    lappend gated [::arrival $pin]
    lappend gated_fast [::arrival $pin fast]
  } else {
    lappend free [::arrival $pin]
    lappend free_fast [::arrival $pin fast]
  }
}
puts "SS"
::stats "free registers" $free
::stats "gated registers" $gated
::stats SRAMs $srams
puts "FF"
::stats "free registers" $free_fast
::stats "gated registers" $gated_fast
::stats SRAMs $srams_fast
puts "SRAMs behind a clock gate: $gated_srams"
