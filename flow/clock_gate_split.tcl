# CLOCK GATE SPLIT
# The tree builder clocks a gate early enough for the branch behind it and balances every other sink to that branch,
# so a gate whose registers spread over the die delays the whole tree (the warp result gate, 512 registers over 130
# x 248 um, was clocked at 175 ps in trial W seed 1). The registers of each gate are cut into groups of at most 80 um
# a side and 240 registers, and each group gets a copy of the gate at its centre, on the gate's clock, enable and
# test enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {80 * $dbu}]
set most 240

# Each cut lies along the longer side, where the larger of the two halves' boxes is least, and leaves at least
# 16 registers on either side. The tree builder takes a gate with few registers for a plain sink and clocks it as late
# as a register, so that its registers come out a gate's delay late.
proc ::sink_groups {sinks span most} {
  set count [llength $sinks]
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {($width <= $span && $height <= $span && $count <= $most) || $count < 32} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set across [expr {3 - $axis}]
  set sorted [lsort -integer -index $axis $sinks]
  set along [lmap sink $sorted { lindex $sink $axis }]
  set other [lmap sink $sorted { lindex $sink $across }]

  # Extents across the cut of every leading and trailing run
  set low [lindex $other 0]
  set high $low
  set head {}
  foreach value $other {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    lappend head [expr {$high - $low}]
  }
  set low [lindex $other end]
  set high $low
  set tail {}
  foreach value [lreverse $other] {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    lappend tail [expr {$high - $low}]
  }
  set tail [lreverse $tail]

  set best_cut 0
  set best_cost inf
  for {set cut 16} {$cut <= $count - 16} {incr cut} {
    set first [expr {max([lindex $along $cut-1] - [lindex $along 0], [lindex $head $cut-1])}]
    set second [expr {max([lindex $along end] - [lindex $along $cut], [lindex $tail $cut])}]
    set cost [expr {max($first, $second)}]
    if {$cost < $best_cost || ($cost == $best_cost && abs(2 * $cut - $count) < abs(2 * $best_cut - $count))} {
      set best_cost $cost
      set best_cut $cut
    }
  }
  # A group that is only too large is halved
  if {$width <= $span && $height <= $span} { set best_cut [expr {$count / 2}] }
  return [concat [::sink_groups [lrange $sorted 0 $best_cut-1] $span $most] \
    [::sink_groups [lrange $sorted $best_cut end] $span $most]]
}

proc ::group_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# The gates take the SLVT flavour, since the tree builder does not count their own delay
set fast_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $fast_gate
  lappend gates $inst
}

set copies 0
set split 0
foreach gate $gates {
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set sinks {}
  foreach term [$out getITerms] {
    if {[$term isOutputSignal]} continue
    set box [[$term getInst] getBBox]
    lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} continue
  set groups [::sink_groups $sinks $span $most]
  if {[llength $groups] < 2} continue

  # The gate itself keeps the group nearest to it
  set master [$gate getMaster]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set best inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [::group_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $gate_x - $half_width) + abs($y - $gate_y - $half_height)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  set name [$gate getName]
  set number 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign [::group_centre $group] x y
    if {$index == $nearest} {
      set copy $gate
    } else {
      incr number
      set copy [odb::dbInst_create $block $master "${name}_split$number"]
      set net [odb::dbNet_create $block "[$out getName]_split$number"]
      $net setSigType [$out getSigType]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $copy setPlacementStatus PLACED
  }
  incr split
  puts [format "clock gate split: %s in %d groups of %s registers" $name [llength $groups] \
    [join [lmap group $groups { llength $group }] /]]
}
global_connect
puts "clock gate split: $split of [llength $gates] gates, $copies copies"
