# SRAM LEAF TUNING
# The net that reaches an SRAM first by the estimate above can lie 60 to 140 um away behind a BUFx4f, and the SRAMs
# then came 35 to 50 ps after the latest register at the tree stage. Each SRAM's leaf buffer is tried on its four
# nearest leaves and on the three levels above each, and measured. It is left on the net that clocks the SRAM nearest
# to the latest register on those leaves, at least 10 ps ahead of the latest register of all, while no register
# below that net comes within 3 ps of it. Failing that, it takes the net where the later of the two is earliest.
# SRAMs that share a net slow each other, so a second round decides each again with all the others in place.
set block [ord::get_db_block]

proc ::driver_term {net} {
  foreach term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { return $term } }
  return ""
}

proc ::latest_arrival {pins} {
  set latest -1
  foreach pin $pins {
    set at [get_property $pin arrival_max_rise]
    if {$at ne "" && $at > $latest} { set latest $at }
  }
  return $latest
}

# Clock pins of the registers below a net, through buffers, inverters and clock gates
proc ::registers_below {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} { lappend pins {*}[::registers_below $out] }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      lappend pins $term
    }
  }
  return $pins
}

proc ::sta_pins {terms} {
  lmap term $terms { get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
}

set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} { lappend registers $pin }
}
set ceiling [expr {[::latest_arrival $registers] - 10}]

foreach pass {1 2} {
  set tuned 0
  foreach entry $::sram_clock_pins {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set leaf_net [$pin getNet]
    set buffer [[::driver_term $leaf_net] getInst]
    set input [$buffer findITerm A]
    set sram_pin [get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction == input"]
    $buffer swapMaster $leaf_master
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} { lassign [$buffer getLocation] pin_x pin_y }

    # The four nearest leaves, the latest register on them, and the leaves with the nets up to three levels above them
    set near {}
    foreach leaf [::clock_leaves [$block findNet $net_name]] {
      lassign $leaf net x y
      lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set target -1
    set candidates {}
    foreach leaf [lrange [lsort -integer -index 0 $near] 0 3] {
      set net [lindex $leaf 1]
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      set target [expr {max($target, [::latest_arrival $loads])}]
      if {$net ni $candidates} { lappend candidates $net }
      for {set level 0} {$level < 3} {incr level} {
        set driver [::driver_term $net]
        if {$driver eq ""} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        if {$net ni $candidates} { lappend candidates $net }
      }
    }

    if {$pass == 1} { set first($name) [$input getNet] }
    set best ""
    set fallback ""
    foreach net $candidates {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set at [::latest_arrival $sram_pin]
      set below [::latest_arrival [::sta_pins [::registers_below $net]]]
      set worst [expr {max($at, $below)}]
      if {$fallback eq "" || $worst < [lindex $fallback 2]} { set fallback [list $at $net $worst] }
      if {$at <= $ceiling && $below <= $ceiling + 7 && ($best eq "" || abs($at - $target) < abs([lindex $best 0] - $target))} {
        set best [list $at $net $worst]
      }
    }
    if {$best eq ""} { set best $fallback }
    $input disconnect
    $input connect [lindex $best 1]

    # An SRAM that comes early on every net tries weaker leaf buffers, which bring it nearer to its leaves
    set best_at [lindex $best 0]
    set best_master $leaf_master
    if {$best_at < $target - 5} {
      foreach type {BUFx6f BUFx4f BUFx3 BUFx2} {
        set master [[ord::get_db] findMaster ${type}_ASAP7_75t_SL]
        $buffer swapMaster $master
        estimate_parasitics -placement
        set at [::latest_arrival $sram_pin]
        if {$at <= $ceiling && abs($at - $target) < abs($best_at - $target)} {
          set best_at $at
          set best_master $master
        }
      }
      $buffer swapMaster $best_master
    }
    if {[lindex $best 1] ne $first($name)} { incr tuned }
    if {$pass == 1} continue
    puts [format "sram clock: %s below %s by %s at %.1f ps, latest register of its leaves %.1f ps, of all %.1f ps" \
      $name [[lindex $best 1] getName] [$best_master getName] $best_at $target [expr {$ceiling + 10}]]
  }
}
estimate_parasitics -placement
puts "sram leaves moved to another net: $tuned"
