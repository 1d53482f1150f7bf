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
# Each SRAM goes on one of the four nearest leaves of its own clock net that hold no other SRAM, the one whose clock
# comes first, so that the SRAM's inputs need less hold delay. The leaf's driver is raised to a size that takes the
# SRAM's clock pin and the longer wire without a slow edge.
set leaf_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set taken {}
set moved 0
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
  }
  set best [$block findNet $net_name]
  set best_distance inf
  set near {}
  foreach leaf [::clock_leaves $best] {
    lassign $leaf net x y
    if {[$net getName] in $taken} continue
    lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set best_arrival inf
  foreach entry [lrange [lsort -integer -index 0 $near] 0 3] {
    lassign $entry distance net
    set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    set arrival [get_property [lindex $driver 0] arrival_max_rise]
    if {$arrival < $best_arrival} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  $pin connect $best
  lappend taken [$best getName]
  incr moved
  set driver [lindex [lmap term [$best getITerms] { if {[$term getIoType] eq "OUTPUT"} { $term getInst } else continue }] 0]
  if {$driver ne "" && [regexp {^BUFx([0-9]+)} [[$driver getMaster] getName] -> size] && $size < 12} {
    $driver swapMaster $leaf_driver
  }
  puts [format "sram clock: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr {$best_distance eq "inf" ? 0 : $best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "sram clock pins put back on the tree: $moved"
estimate_parasitics -placement

# SCAN ORDER BY LEAF
set ::scan_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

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
