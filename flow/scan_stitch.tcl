set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block

# CLOCK OF EACH SCAN FLOP
# Follows a clock pin's net back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The port or cell that drives a net, looking through buffers
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  if {[llength [$net getBTerms]]} { return port }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [driver_of [[$inst findITerm A] getNet]] }
    return $inst
  }
  return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk pclk}} { error "scan stitch: [$inst getName] is clocked from '$port'" }
  dict lappend flops $port $inst
}

# ORDER BY PLACE
# A chain runs north through the west half of its strip and back south through the east half, in bands of 10 um,
# so that it starts and ends at the south edge beside the scan ports
proc by_x {insts} {
  lmap entry [lsort -integer -index 0 [lsort -index 1 [lmap inst $insts { list [lindex [$inst getLocation] 0] [$inst getName] $inst }]]] { lindex $entry 2 }
}

proc sweep {insts north} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / (10 * $::dbu)}]
    lappend keyed [list [expr {$north ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc loop_order {insts} {
  set sorted [by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  concat [sweep [lrange $sorted 0 [expr {$half - 1}]] 1] [sweep [lrange $sorted $half end] 0]
}

# A chain must not end on a synchronizer's first stage nor on a flop whose output already reaches a port
proc fit_tail {insts} {
  for {set at [expr {[llength $insts] - 1}]} {$at >= 0} {incr at -1} {
    set inst [lindex $insts $at]
    set data [driver_of [[$inst findITerm D] getNet]]
    if {$data eq "port"} continue
    if {$data ne "" && [string match SDFH* [[$data getMaster] getName]] && [clock_port [$data findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]]} continue
    return [concat [lreplace $insts $at $at] [list $inst]]
  }
  error "scan stitch: no flop can end a chain"
}

# ORDER BY CLOCK LEAF
# Once the tree is built, a chain visits the flops of one leaf in a row, and the leaves in the order of their mean
# place along the sweep. A link between two leaves meets their skew, which hold repair would otherwise pay for, so
# each run of six neighbouring leaves is taken from the latest clock arrival to the earliest.
set ::leaf_window 6
proc leaf_arrival {leaf} {
  set driver [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == output"]
  if {$driver eq ""} { return 0 }
  get_property [lindex $driver 0] arrival_max_rise
}

proc leaf_order {insts} {
  set members [dict create]
  set positions [dict create]
  set index 0
  foreach inst [loop_order $insts] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend members $leaf $inst
    dict lappend positions $leaf $index
    incr index
  }
  set keyed {}
  dict for {leaf places} $positions {
    lappend keyed [list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] $leaf]
  }
  set leaves [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 1 }]
  set ordered {}
  for {set at 0} {$at < [llength $leaves]} {incr at $::leaf_window} {
    set window [lmap leaf [lrange $leaves $at [expr {$at + $::leaf_window - 1}]] { list [leaf_arrival $leaf] $leaf }]
    foreach entry [lsort -real -decreasing -index 0 $window] {
      lappend ordered {*}[dict get $members [lindex $entry 1]]
    }
  }
  return $ordered
}

proc chain_order {insts} {
  if {[info exists ::scan_by_leaf]} { return [leaf_order $insts] }
  return [loop_order $insts]
}

# Chains 0 to 6 take strips of the clk flops from west to east, of equal counts within one
set chains {}
set clk_flops [by_x [dict get $flops clk]]
set count [llength $clk_flops]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$count / 7 + ($chain < $count % 7)}]
  lappend chains [fit_tail [chain_order [lrange $clk_flops $start [expr {$start + $length - 1}]]]]
  incr start $length
}
lappend chains [fit_tail [chain_order [dict get $flops pclk]]]

# STITCHING
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# Each scan port gets a buffer of its own beside its pin, as every switching port has
set ::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm label input output} {
  set buffer [odb::dbInst_create $::block $::buffer_master "${label}_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$::buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_input_net {chain} {
  set bterm [$::block findBTerm "scan_in\[$chain\]"]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $::block "scan_in_${chain}_port"]
    $bterm connect $outer
  }
  set inner [odb::dbNet_create $::block "scan_in_${chain}_buffered"]
  port_buffer $bterm scan_in_$chain $outer $inner
  return $inner
}

proc connect_scan_output {chain net} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # The tie cell that held the port low goes with its net, unless it holds other ports too
    if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old
    }
  }
  set outer [odb::dbNet_create $::block "scan_out_${chain}_port"]
  $bterm connect $outer
  port_buffer $bterm scan_out_$chain $net $outer
}

# RESTITCH
# After the tree the chains keep their port buffers. Every scan input is taken off its net first, and cells that
# then drive nothing (repair buffers that served only scan inputs) are removed.
proc restitch_output {chain net} {
  set term [[$::block findInst scan_out_${chain}_buffer] findITerm A]
  $term disconnect
  $term connect $net
}

proc remove_dangling {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [regexp {^(clkbuf|scan_)} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend nets $input }
    incr removed
  }
  return $removed
}

if {[info exists ::scan_by_leaf]} {
  set scan_nets {}
  foreach inst [concat [dict get $flops clk] [dict get $flops pclk]] {
    set term [$inst findITerm SI]
    set net [$term getNet]
    $term disconnect
    if {$net ne "NULL" && ![regexp {^scan_in_} [$net getName]]} { lappend scan_nets $net }
  }
  puts "scan restitch: [remove_dangling [lsort -unique $scan_nets]] cells removed that served only scan inputs"
}

set links {same 0 other 0}
for {set chain 0} {$chain < 8} {incr chain} {
  if {[info exists ::scan_by_leaf]} {
    set previous [$block findNet scan_in_${chain}_buffered]
  } else {
    set previous [scan_input_net $chain]
  }
  set previous_leaf ""
  foreach inst [lindex $chains $chain] {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [output_net $inst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne ""} { dict incr links [expr {$leaf eq $previous_leaf ? "same" : "other"}] }
    set previous_leaf $leaf
  }
  if {[info exists ::scan_by_leaf]} {
    restitch_output $chain $previous
  } else {
    connect_scan_output $chain $previous
  }
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
puts "scan links: [dict get $links same] within a clock net, [dict get $links other] between two"

# The new port buffers join the supply nets
global_connect
