# LATE CLOCK BRANCHES
# The tree builder can hang a group of leaves at the end of a branch that doubles back. On seed 3 of the 950 MHz
# grade the MV bank's leaves and SRAMs hung below a chain of leaf buffers that ran from (30.7, 128.1) down to
# (16.0, 91.4) and back up to (14.4, 165.4), and their sinks came at 349 to 352 ps midway between early and late.
# Placement parasitics did not show it at the tree stage, so the branches are judged on the routed layout with its
# extracted parasitics, in a session of their own, because timing queries ahead of the ECO round's repairs changed
# what they built even where nothing moved.
#
# Arrivals are late ones at SS, with the block's derates, as the tree's own check judges them. While a sink of clk
# comes later than CLOCK_BRANCH_LIMIT, the lowest un-gated buffer on its path that can be hung on
# another net is moved there: the net that brings the buffer's latest sink nearest to 5 ps inside the limit without
# bringing its earliest sink ahead of the tree's earliest, so that skew does not grow. The nets tried are those up to
# three levels above the buffer and above its six nearest leaves. A net's arrival is taken at its driver's output,
# with 0.15 ps a micron from its nearest pin to the buffer's input, plus what that estimate misses on the buffer's
# own net. The new net must not have taken a move already, and its own sinks must lie 15 ps or more inside the limit,
# since the moved buffer's load delays them (on the 950 MHz grade's first draw of 9c28711 four moves onto one leaf net
# took the warp solver's mean registers below it from 354 to 378 ps). The moves go to CLOCK_BRANCH_LIST, one line a
# buffer with its output net and its new net, and the ECO round (eco.tcl) makes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc ::driver_term {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}

proc ::term_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc ::clock_arrival {term} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [::term_pin $term]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock branches: no arrival of clk at [[$term getInst] getName]"
  }
  return $late
}

proc ::is_buffer {inst} { regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName] }
proc ::is_gate {inst} { regexp {^ICG} [[$inst getMaster] getName] }

# Sinks below a net, through buffers, inverters and clock gates; the tree does not change here, so each net's list is
# kept once found
set ::sinks_found [dict create]
proc ::sinks_below {net} {
  if {[dict exists $::sinks_found $net]} { return [dict get $::sinks_found $net] }
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[::is_buffer $inst] || ([::is_gate $inst] && [[$term getMTerm] getName] eq "CLK")} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} { lappend sinks {*}[::sinks_below $out] }
    } elseif {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      lappend sinks $term
    }
  }
  dict set ::sinks_found $net $sinks
  return $sinks
}

# Nets below a net through buffers and inverters, and the un-gated leaves: nets that clock a register or a macro
proc ::tree_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || ![::is_buffer [$term getInst]]} continue
    set out [[[$term getInst] getFirstOutput] getNet]
    if {$out ne "NULL"} { lappend nets {*}[::tree_nets $out] }
  }
  return $nets
}

# A net's arrival at its driver's output, with 0.15 ps a micron from its nearest pin other than input to x, y
proc ::reach_arrival {net input x y} {
  set reach inf
  foreach term [$net getITerms] {
    if {$term eq $input} continue
    lassign [$term getAvgXY] found term_x term_y
    if {$found} { set reach [expr {min($reach, abs($term_x - $x) + abs($term_y - $y))}] }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[::clock_arrival [::driver_term $net]] + 0.15 * $reach / double($dbu)}]
}

# ARRIVALS
set root [$block findNet clk]
set arrival [dict create]
foreach term [::sinks_below $root] { dict set arrival $term [::clock_arrival $term] }
set times [dict values $arrival]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set limit $::env(CLOCK_BRANCH_LIMIT)
puts [format "clock branches: %d sinks of clk from %.1f to %.1f ps, limit %.1f ps" [dict size $arrival] $earliest \
  $latest $limit]

# Un-gated leaves with the place of their driver's input
set tree [::tree_nets $root]
set leaves {}
foreach net $tree {
  set driver [::driver_term $net]
  if {$driver eq "" || [llength [::sinks_below $net]] == 0} continue
  set has_sink 0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && ![::is_buffer [$term getInst]] && ![::is_gate [$term getInst]]} { set has_sink 1 }
  }
  if {!$has_sink} continue
  lassign [[[$driver getInst] findITerm A] getAvgXY] found x y
  lappend leaves [list $net $x $y]
}

# MOVES
set moves {}
set targets [dict create]
set target_room 15
set handled [dict create]
set order [lsort -real -decreasing -index 1 [lmap {term at} $arrival { list $term $at }]]
foreach entry $order {
  lassign $entry sink at
  if {$at <= $limit} break
  if {[dict exists $handled $sink]} continue

  # The un-gated buffers on the sink's path, lowest first
  set path {}
  set net [$sink getNet]
  while {$net ne $root} {
    set driver [::driver_term $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[::is_gate $inst]} {
      set path {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }

  set done 0
  foreach buffer $path {
    set input [$buffer findITerm A]
    set parent [$input getNet]
    if {$parent eq $root} break
    set out [[$buffer getFirstOutput] getNet]
    set own [::tree_nets $out]
    set below [::sinks_below $out]
    set below_set [dict create]
    foreach term $below { dict set below_set $term 1 }
    set latest_below [dict create]
    set times [lmap term $below { dict get $arrival $term }]
    set high [tcl::mathfunc::max {*}$times]
    set low [tcl::mathfunc::min {*}$times]
    lassign [$input getAvgXY] found x y
    set now [::clock_arrival $input]
    set offset [expr {$now - [::reach_arrival $parent $input $x $y]}]

    set near {}
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      if {$leaf_net in $own} continue
      lappend near [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_net]
    }
    set candidates {}
    foreach start [concat [list $out] [lmap leaf [lrange [lsort -integer -index 0 $near] 0 5] { lindex $leaf 1 }]] {
      set candidate $start
      for {set level 0} {$level < 3} {incr level} {
        set driver [::driver_term $candidate]
        if {$driver eq "" || ![::is_buffer [$driver getInst]]} break
        set candidate [[[$driver getInst] findITerm A] getNet]
        if {$candidate eq "NULL" || $candidate eq $root || $candidate in $own || $candidate ni $tree} break
        if {$candidate ne $parent && $candidate ni $candidates} { lappend candidates $candidate }
      }
    }

    set best ""
    foreach candidate $candidates {
      # A moved buffer loads its new net, which delays every sink already below it: a net takes one move, and only
      # if its own sinks keep TARGET_ROOM ps inside the limit
      if {[dict exists $targets $candidate]} continue
      if {![dict exists $latest_below $candidate]} {
        set own_latest ""
        foreach term [::sinks_below $candidate] {
          if {[dict exists $below_set $term]} continue
          set at_term [dict get $arrival $term]
          if {$own_latest eq "" || $at_term > $own_latest} { set own_latest $at_term }
        }
        dict set latest_below $candidate $own_latest
      }
      set own_latest [dict get $latest_below $candidate]
      if {$own_latest ne "" && $own_latest > $limit - $target_room} continue
      set shift [expr {[::reach_arrival $candidate $input $x $y] + $offset - $now}]
      if {$high + $shift <= $limit - 5 && $low + $shift >= $earliest && ($best eq "" || $shift > [lindex $best 0])} {
        set best [list $shift $candidate]
      }
    }
    if {$best eq ""} continue
    lassign $best shift target
    dict set targets $target 1
    lappend moves [list [$out getName] [$target getName]]
    foreach term $below { dict set handled $term 1 }
    puts [format "clock branches: %s from %s to %s, %d sinks from %.1f to %.1f ps, estimated %.1f to %.1f ps" \
      [$buffer getName] [$parent getName] [$target getName] [llength $below] $low $high [expr {$low + $shift}] \
      [expr {$high + $shift}]]
    set done 1
    break
  }
  if {!$done} {
    puts [format "clock branches: no move for %s at %.1f ps" [[$sink getInst] getName] $at]
    dict set handled $sink 1
  }
}

set list [open $::env(CLOCK_BRANCH_LIST) w]
foreach move $moves { puts $list $move }
close $list
puts "clock branches to move: [llength $moves]"
