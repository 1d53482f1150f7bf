set block [ord::get_db_block]

# SRAM CLOCK PINS
# Leaf nets below a net of the tree that clock flops in the net's own polarity, each with the place of its driver.
# Leaves that feed clock gates are left out, because the tree clocks them early to balance the gated branches.
proc ::clock_leaves {net {inverted 0}} {
  set leaves {}
  set registers 0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[::clock_leaves $out [expr {$inverted ^ [string match *INV* $master]}]]
      }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      incr registers
    }
  }
  if {$registers && !$inverted} {
    set driver [lindex [lmap term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }] 0]
    if {$driver ne ""} {
      set box [[$driver getInst] getBBox]
      lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $leaves
}

# CONSTRAINTS AFTER THE TREE
# The port budgets take the mean arrival of the built tree, and scan_en stays free for hold repair in both modes
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement

# SRAM LEAVES
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the net above one of the four nearest
# leaves of its own clock net. Hung on a leaf itself, an SRAM took the leaf's long wire: with the gated
# registers on leaves of their own, the nearest free leaves lay up to 118 um away, and the SRAMs' inputs needed 866
# hold cells against 585 (trial G).
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    set pin_x [$box xMin]
    set pin_y [$box yMin]
  }
  set near {}
  foreach leaf [::clock_leaves [$block findNet $net_name]] {
    lassign $leaf net x y
    lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  # Of the nets above those leaves, the one whose clock would reach the SRAM first, counting the wire from its
  # nearest pin at about 0.15 ps a micron
  set parent ""
  set best_cost inf
  foreach candidate [lrange [lsort -integer -index 0 $near] 0 3] {
    set net [lindex $candidate 1]
    set leaf_driver [lindex [lmap term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { $term getInst } else continue }] 0]
    set above [[$leaf_driver findITerm A] getNet]
    set driver [get_pins -of_objects [get_nets [$above getName]] -filter "direction == output"]
    set arrival [get_property [lindex $driver 0] arrival_max_rise]
    set reach inf
    foreach term [$above getITerms] {
      lassign [$term getAvgXY] found x y
      if {$found} { set reach [expr {min($reach, abs($x - $pin_x) + abs($y - $pin_y))}] }
    }
    set cost [expr {$arrival + 0.15 * $reach / double($dbu)}]
    if {$cost < $best_cost} {
      set parent $above
      set best $net
      set best_cost $cost
    }
  }

  # The buffer stands just outside the SRAM's edge that holds the clock pin
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$side < 0 ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$moved"]
  set leaf [odb::dbNet_create $block "clknet_sram_$moved"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr moved
  puts [format "sram clock: %s on its own leaf below %s, beside %s" $name [$parent getName] [$best getName]]
}
global_connect
puts "sram clock pins put back on the tree: $moved"
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clock_tune.tcl]

# SCAN ORDER BY LEAF
set ::scan_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# SPARE FLOPS
# Left free for the tree builder, and kept from repair once the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SETUP
proc ::count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
set delay_cells_before [::count_cells HB*]

# The delay cells are kept out of synthesis and placement, but they are the cheapest hold cells, and setup repair
# mends hold as well where it can. Inverters are barred while setup repair buffers, because it built most of its
# buffers as inverter pairs (3,200 inverters in trials), two cells where one buffer serves. With the plain inverters
# barred it took the clock inverters for the pairs.
unset_dont_use [get_lib_cells */HB*]
set inverters {}
foreach cell [get_lib_cells {*/INVx* */CKINV*}] {
  if {[regexp {^(INVx[0-9]|CKINV)} [get_name $cell]]} { lappend inverters $cell }
}
set_dont_use $inverters

# A first pass sizes, swaps and rebuilds logic without buffers, and the second buffers only what is left
repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -sequence unbuffer,sizeup,swap,vt_swap,remap
repair_timing_helper -setup
unset_dont_use $inverters

# HOLD
# The two smaller delay cells are barred, so that an end that needs a long delay takes fewer cells
set cells_before [llength [$block getInsts]]
set small_delays [get_lib_cells {*/HB1xp67* */HB2xp67*}]
set_dont_use $small_delays
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
set delay_cells [expr {[::count_cells HB*] - $delay_cells_before}]
puts "hold repair: $hold_cells cells added by the hold pass, $delay_cells delay cells added after the tree"
set report [open $::env(REPORTS_DIR)/4_hold_cells.txt w]
puts $report "cells added by the hold pass $hold_cells"
puts $report "delay cells added after the tree $delay_cells"
close $report

# LEGALISATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
