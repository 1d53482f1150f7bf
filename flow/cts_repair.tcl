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

# Each SRAM goes on the nearest leaf of its own clock net that holds no other SRAM. The leaf's driver is raised to
# a size that takes the SRAM's clock pin and the longer wire without a slow edge.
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
  foreach leaf [::clock_leaves $best] {
    lassign $leaf net x y
    if {[$net getName] in $taken} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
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

# CONSTRAINTS AFTER THE TREE
# The port budgets take the mean arrival of the built tree, and scan_en stays free for hold repair in both modes
set ::clock_tree_built 1
source $::env(TIMING_SDC)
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
# mends hold as well where it can
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup

# HOLD
set cells_before [llength [$block getInsts]]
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
