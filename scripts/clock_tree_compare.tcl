# Run in the layout flow with TREE_ODB (a database with the clock tree built), TREE_LABEL and TREE_FIGURES (written).
# With TREE_REFERENCE (another run's TREE_FIGURES) and TREE_REPORT, the two trees are printed side by side.
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set figures {}
set order {}

proc ::figure {key value} {
  if {![dict exists $::figures $key]} { lappend ::order $key }
  dict set ::figures $key $value
}

proc ::add {key {step 1}} {
  set value [expr {[dict exists $::figures $key] ? [dict get $::figures $key] : 0}]
  ::figure $key [expr {$value + $step}]
}

proc ::pin_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} { lassign [[$term getInst] getLocation] x y }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc ::output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return NULL
}

proc ::spread {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set die [$block getDieArea]
::figure "die (um)" [format "%.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set core [$block getCoreArea]
::figure "core (um)" [format "%.3f x %.3f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
::figure "placed instances" [llength [$block getInsts]]

# WALK THE TREES
# From each clock port through buffers, inverters and clock gates; each net keeps its depth and the gate above it
set buffers {}
set leaves {}
set gates {}
set srams {}
foreach root {clk pclk} {
  set port [$block findBTerm $root]
  if {$port eq "NULL"} continue
  set found 0
  catch { lassign [$port getFirstPinLocation] found x y }
  if {$found} { ::figure "$root port at (um)" [format "%.1f, %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]] }
  set frontier [list [list [$port getNet] 0 ""]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level gate
      set sinks {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match ICG* $master] && $pin eq "CLK"} {
          dict set gates [$inst getName] [list $level $net]
          lappend next [list [::output_net $inst] [expr {$level + 1}] [$inst getName]]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
          dict set buffers [$inst getName] [list $root $level $gate $master [$net getName]]
          lappend next [list [::output_net $inst] [expr {$level + 1}] $gate]
        } elseif {[[$inst getMaster] isBlock]} {
          lappend sinks [list [::pin_xy $term] sram]
          dict set srams [$inst getName] [list $net [::pin_xy $term]]
        } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
          lappend sinks [list [::pin_xy $term] register]
        } else {
          ::add "$root other pins on the clock nets"
        }
      }
      if {[llength $sinks]} { dict set leaves [$net getName] [list $root $gate $sinks $net] }
    }
    set frontier [lmap entry $next { if {[lindex $entry 0] eq "NULL"} continue; set entry }]
  }
}

# SINKS AND BUFFERS
foreach {name leaf} $leaves {
  lassign $leaf root gate sinks
  foreach sink $sinks {
    set kind [lindex $sink 1]
    if {$kind eq "sram"} { ::add "$root SRAM clock pins" } elseif {$gate eq ""} {
      ::add "$root registers on the free-running tree"
    } else { ::add "$root registers behind a clock gate" }
  }
}
::figure "clk clock gates" [dict size $gates]
foreach {name buffer} $buffers {
  lassign $buffer root level gate master
  ::add "$root tree buffers"
  if {$root ne "clk"} continue
  ::add "clk buffers [expr {$gate eq "" ? "on the free-running tree" : "behind clock gates"}]"
}
foreach {name buffer} $buffers {
  lassign $buffer root level gate master
  if {$root ne "clk"} continue
  ::add "clk buffers by name: [regsub {_?[0-9]+_.*$} $name {}]"
}

# BY LEVEL
# Level 0 drives from the port; a clock gate adds a level
set deepest 0
foreach {name buffer} $buffers { if {[lindex $buffer 0] eq "clk"} { set deepest [expr {max($deepest, [lindex $buffer 1])}] } }
for {set level 0} {$level <= $deepest} {incr level} {
  set free 0
  set gated 0
  foreach {name buffer} $buffers {
    lassign $buffer root depth gate
    if {$root ne "clk" || $depth != $level} continue
    if {$gate eq ""} { incr free } else { incr gated }
  }
  set icgs 0
  foreach {name entry} $gates { if {[lindex $entry 0] == $level} { incr icgs } }
  ::figure "clk level $level: free buffers, gated buffers, clock gates" "$free, $gated, $icgs"
}

# BY SIZE
foreach master [lsort -unique [lmap {name buffer} $buffers { lindex $buffer 3 }]] {
  set free 0
  set gated 0
  foreach {name buffer} $buffers {
    lassign $buffer root depth gate kind
    if {$root ne "clk" || $kind ne $master} continue
    if {$gate eq ""} { incr free } else { incr gated }
  }
  if {$free + $gated} { ::figure "clk $master: free, gated" "$free, $gated" }
}

# LEAF CLUSTERS
# A leaf net is one that reaches a register or SRAM clock pin; its spread is that of those pins and its driver
set bins {1 5 10 15 20 25 30 1000000}
foreach part {free gated} {
  set count 0
  set pins 0
  set spreads {}
  set wide 0
  set by_gate 0
  set bin_counts [lrepeat [expr {[llength $bins] - 1}] 0]
  foreach {name leaf} $leaves {
    lassign $leaf root gate sinks net
    if {$root ne "clk" || ($part eq "free") != ($gate eq "")} continue
    incr count
    incr pins [llength $sinks]
    set points [lmap sink $sinks { lindex $sink 0 }]
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { lappend points [::pin_xy $term] } }
    lassign [::spread $points] dx dy
    lappend spreads [expr {$dx + $dy}]
    if {max($dx, $dy) > 40} { incr wide }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [[$term getInst] getMaster] } }
    if {$driver ne "" && [string match ICG* [$driver getName]]} { incr by_gate }
    for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
      if {[llength $sinks] > [lindex $bins $bin] - ($bin == 0) && [llength $sinks] <= [lindex $bins $bin+1]} {
        lset bin_counts $bin [expr {[lindex $bin_counts $bin] + 1}]
        break
      }
    }
  }
  if {!$count} continue
  ::figure "clk $part leaf nets" $count
  ::figure "clk $part leaf nets driven straight by a clock gate" $by_gate
  ::figure "clk $part sinks per leaf net, mean" [format "%.1f" [expr {double($pins) / $count}]]
  for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
    set low [expr {[lindex $bins $bin] + ($bin > 0)}]
    set high [lindex $bins $bin+1]
    set label [expr {$high > 1000 ? "over [lindex $bins $bin]" : "$low to $high"}]
    ::figure "clk $part leaf nets with $label sinks" [lindex $bin_counts $bin]
  }
  set spreads [lsort -real $spreads]
  ::figure "clk $part leaf spread dx+dy (um): mean, median, max" [format "%.1f, %.1f, %.1f" \
    [expr {[tcl::mathop::+ {*}$spreads] / $count}] [lindex $spreads [expr {$count / 2}]] [lindex $spreads end]]
  ::figure "clk $part leaf nets wider than 40 um in x or y" $wide
}

# WIRE ESTIMATE
# Half perimeter of each clock net's pins, as placed
foreach part {free gated} {
  set total 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set points {}
    foreach term [$net getITerms] {
      lappend points [::pin_xy $term]
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || [llength $points] < 2} continue
    set name [$driver getName]
    if {[dict exists $buffers $name]} {
      if {[lindex [dict get $buffers $name] 0] ne "clk"} continue
      set gate [lindex [dict get $buffers $name] 2]
    } elseif {[dict exists $gates $name]} {
      set gate $name
    } else continue
    if {($part eq "free") != ($gate eq "")} continue
    lassign [::spread $points] dx dy
    set total [expr {$total + $dx + $dy}]
  }
  ::figure "clk $part nets, sum of half perimeters (um)" [format "%.0f" $total]
}

# CLOCK GATES
# Each gate's subtree: buffers, sinks and the spread of the sinks
set gate_rows {}
foreach {gate entry} $gates {
  set count 0
  foreach {name buffer} $buffers { if {[lindex $buffer 2] eq $gate} { incr count } }
  set points {}
  foreach {name leaf} $leaves {
    if {[lindex $leaf 1] ne $gate} continue
    foreach sink [lindex $leaf 2] { lappend points [lindex $sink 0] }
  }
  set sinks [llength $points]
  lassign {0 0} dx dy
  if {$sinks} { lassign [::spread $points] dx dy }
  lappend gate_rows [list $gate $count $sinks $dx $dy [lindex $entry 0]]
}
set subtree_bins {{0 0} {1 1} {2 5} {6 10} {11 20} {21 1000000}}
foreach bin $subtree_bins {
  lassign $bin low high
  set count 0
  foreach row $gate_rows { if {[lindex $row 1] >= $low && [lindex $row 1] <= $high} { incr count } }
  set label [expr {$low == $high ? $low : ($high > 1000 ? "over [expr {$low - 1}]" : "$low to $high")}]
  ::figure "clock gates with $label buffers below" $count
}
set lower_bound 0
foreach row $gate_rows {
  lassign $row gate count sinks
  if {$sinks > 30} { incr lower_bound [expr {($sinks + 29) / 30}] }
}
::figure "gated leaves needed by sinks alone (30 a leaf, gates over 30 sinks)" $lower_bound
foreach row [lsort -index 0 $gate_rows] {
  lassign $row gate count sinks dx dy level
  ::figure "gate $gate: buffers, sinks, spread x and y um, level" [format "%d, %d, %.0f, %.0f, %d" $count $sinks $dx $dy $level]
}

# SRAM CLOCK LEAVES
foreach sram [lsort [dict keys $srams]] {
  lassign [dict get $srams $sram] net xy
  set driver NULL
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
  set others [expr {[llength [lindex [dict get $leaves [$net getName]] 2]] - 1}]
  if {$driver eq "NULL"} {
    ::figure "sram $sram" "no driver"
    continue
  }
  lassign [::pin_xy $driver] x y
  ::figure "sram $sram: driver, other sinks, distance um" [format "%s, %d, %.1f" \
    [regsub {_ASAP7.*} [[[$driver getInst] getMaster] getName] {}] $others \
    [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]]
}

# OUTPUT
set out [open $::env(TREE_FIGURES) w]
puts $out [list label $::env(TREE_LABEL) order $order figures $figures]
close $out
foreach key $order { puts [format "%-70s %s" $key [dict get $figures $key]] }

if {[info exists ::env(TREE_REFERENCE)] && $::env(TREE_REFERENCE) ne ""} {
  set channel [open $::env(TREE_REFERENCE)]
  set reference [read $channel]
  close $channel
  set keys [dict get $reference order]
  foreach key $order { if {$key ni $keys} { lappend keys $key } }
  set report [open $::env(TREE_REPORT) w]
  puts $report "Generated by scripts/clock_tree_compare.tcl from $::env(TREE_REFERENCE_ODB) and $::env(TREE_ODB)"
  set width [tcl::mathfunc::max {*}[lmap key $keys { string length $key }]]
  puts $report [format "%-${width}s  %-28s %-28s %s" "" [dict get $reference label] $::env(TREE_LABEL) change]
  foreach key $keys {
    set before [expr {[dict exists $reference figures $key] ? [dict get $reference figures $key] : "-"}]
    set after [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]
    set change ""
    if {[string is double -strict $before] && [string is double -strict $after]} {
      set change [format "%+g" [expr {$after - $before}]]
    } elseif {[llength [split $before ,]] == [llength [split $after ,]] && [llength [split $before ,]] > 1} {
      set parts [lmap a [split $before ,] b [split $after ,] {
        set a [string trim $a]
        set b [string trim $b]
        if {[string is double -strict $a] && [string is double -strict $b]} {
          format "%+g" [expr {$b - $a}]
        } else { string cat . }
      }]
      if {"." ni $parts} { set change [join $parts ", "] }
    }
    puts $report [string trimright [format "%-${width}s  %-28s %-28s %s" $key $before $after $change]]
  }
  close $report
}
