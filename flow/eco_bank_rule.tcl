source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted wires of revision A at both corners. Nets that gain or lose a pin are estimated again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_start.spef
}
set_propagated_clock [all_clocks]

# REGISTERS BY RTL NAME
# Synthesis appends the register's kind to its name, and the database escapes the brackets
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name" }
  dict get $::registers $name
}

proc pin_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name/$pin is open" }
  return $net
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "eco: [$net getName] has no driver"
}

proc sta_pin {term} {
  sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Latest arrival from a clock edge at the slow corner, in ps
proc arrival {net} {
  sta::with_output_to_variable text { report_arrival -scene slow [sta_pin [driver $net]] }
  set latest -inf
  foreach {line rise fall} [regexp -all -inline {\(\S+ [\^v]\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text] {
    set latest [expr {max($latest, $rise, $fall)}]
  }
  if {$latest == -inf} { error "eco: no arrival at [$net getName]" }
  return $latest
}

proc constant {net} {
  sta::with_output_to_variable text { report_constant [sta_pin [driver $net]] }
  lindex $text 1
}

# THE ROOM
# The half-density blockage west of the MV bank
set room_left inf
set room_bottom inf
set room_right -inf
set room_top -inf
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
  set box [$blockage getBBox]
  set room_left [expr {min($room_left, [$box xMin])}]
  set room_bottom [expr {min($room_bottom, [$box yMin])}]
  set room_right [expr {max($room_right, [$box xMax])}]
  set room_top [expr {max($room_top, [$box yMax])}]
}
if {$room_left == inf} { error "eco: no room beside the MV bank" }
set room_x [expr {($room_left + $room_right) / 2}]
set room_y [expr {($room_bottom + $room_top) / 2}]

# MV BANK CONE
# The insert is the update's valid and the answer's inter bit (61). The bank's side of the inter bit's fan-out is
# traced to the D pins of the bank's registers, with the arrival of each net and its value once the inter bit is 0.
proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}
}

proc is_bank_endpoint {term} {
  set inst [$term getInst]
  expr {[is_register $inst] && [string match u_mv_bank.* [$inst getName]] && [[$term getMTerm] getName] ni {SI SE CLK}}
}

# Whether a net reaches the D pin of a bank register through logic
set reach_memo {}
proc reaches_bank {net} {
  set key [$net getName]
  if {[dict exists $::reach_memo $key]} { return [dict get $::reach_memo $key] }
  dict set ::reach_memo $key 0
  set bank 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_register $inst]} {
      set bank [expr {$bank || [is_bank_endpoint $term]}]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set bank [expr {$bank || [reaches_bank [$output getNet]]}]
    }
  }
  dict set ::reach_memo $key $bank
  return $bank
}

set inter_low [pin_net u_motion_update.answer\[61\] QN]
set cone {}
proc collect {net} {
  if {[dict exists $::cone [$net getName]]} return
  dict set ::cone [$net getName] [list arrival [arrival $net] free [constant $net]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [is_register [$term getInst]]} continue
    set output [[[$term getInst] getFirstOutput] getNet]
    if {[reaches_bank $output]} { collect $output }
  }
}
collect $inter_low

set_case_analysis 1 [sta_pin [driver $inter_low]]
foreach name [dict keys $cone] {
  dict set cone $name held [constant [$block findNet $name]]
}
unset_case_analysis [sta_pin [driver $inter_low]]

# TAPS
# A register's output reaches the bank through buffers and inverters. The new logic takes the copy that is cheapest
# in arrival plus distance to the room (1 ps a um), with its polarity.
proc copies {net parity} {
  set found [list [list $net $parity]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
    set output [[[$term getInst] getFirstOutput] getNet]
    lappend found {*}[copies $output [expr {$parity ^ [string match *INV* $master]}]]
  }
  return $found
}

proc tap {name {parity any}} {
  set best ""
  set best_cost inf
  foreach entry [copies [pin_net $name QN] 1] {
    lassign $entry net inverted
    if {$parity ne "any" && $inverted != $parity} continue
    set distance inf
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      set distance [expr {min($distance, (abs($x - $::room_x) + abs($y - $::room_y)) / double($::dbu))}]
    }
    set cost [expr {[arrival $net] + $distance}]
    if {$cost < $best_cost} {
      set best $entry
      set best_cost $cost
    }
  }
  return $best
}

remove_fillers
global_route -start_incremental

# NEW CELLS
# Every new cell and net takes the prefix eco_bank_, and every net that gains or loses a pin is rerouted. A net is
# named after its driver with a suffix, since netlist readers refuse a cell and a net of one name.
set new_cells {}
set touched {}
set known_cells {}
foreach inst [$block getInsts] {
  dict set known_cells [$inst getName] 1
}

proc add_cell {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_bank_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  set output [odb::dbNet_create $::block eco_bank_${name}_out]
  [$inst getFirstOutput] connect $output
  dict set ::touched [$output getName] $output
  lappend ::new_cells $inst
  dict set ::known_cells [$inst getName] 1
  return $output
}

proc move_term {term net} {
  set old [$term getNet]
  dict set ::touched [$old getName] $old
  $term disconnect
  $term connect $net
  dict set ::touched [$net getName] $net
}

# WRITE REGISTER VALID FLAG
# The flop takes the register name that synthesis gives the RTL's flag, so that equivalence pairs the two
set valid [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] {u_mv_bank.write_valid$_DFFE_PP_}]
set valid_low [odb::dbNet_create $block eco_bank_valid_low]
[$valid findITerm QN] connect $valid_low
lappend new_cells $valid
dict set known_cells [$valid getName] 1
dict set touched [$valid_low getName] $valid_low

# COMPARE
# A term is 1 where the held record differs from the update. The write register drives QN only. The update's type
# is the answer's with types 28 to 31 mapped to 0, and it is rebuilt here, because synthesis kept no net of it.
set differ {}
for {set bit 0} {$bit < 56} {incr bit} {
  lassign [tap u_motion_update.answer\[$bit\]] update inverted
  set master [expr {$inverted ? "XOR2x2_ASAP7_75t_R" : "XNOR2x2_ASAP7_75t_R"}]
  lappend differ [add_cell $master differ_$bit [list A $update B [pin_net u_mv_bank.write_register\[$bit\] QN]]]
}
set type_low {}
for {set bit 56} {$bit < 61} {incr bit} {
  dict set type_low $bit [lindex [tap u_motion_update.answer\[$bit\] 1] 0]
}
set reserved [add_cell NOR3x1_ASAP7_75t_R reserved_type \
  [list A [dict get $type_low 58] B [dict get $type_low 59] C [dict get $type_low 60]]]
for {set bit 56} {$bit < 61} {incr bit} {
  set mapped [add_cell NOR2x1_ASAP7_75t_R mapped_$bit [list A [dict get $type_low $bit] B $reserved]]
  lappend differ [add_cell XNOR2x2_ASAP7_75t_R differ_$bit [list A $mapped B [pin_net u_mv_bank.write_register\[$bit\] QN]]]
}
lappend differ $valid_low

# Each level joins up to five terms
proc any_of {terms name} {
  set joined {}
  set group 0
  for {set first 0} {$first < [llength $terms]} {incr first 5} {
    set inputs {}
    foreach pin {A B C D E} term [lrange $terms $first [expr {$first + 4}]] {
      if {$term ne ""} { lappend inputs $pin $term }
    }
    set count [expr {[llength $inputs] / 2}]
    if {$count == 1} {
      lappend joined [lindex $inputs 1]
    } else {
      lappend joined [add_cell [dict get {2 OR2x2 3 OR3x1 4 OR4x1 5 OR5x1} $count]_ASAP7_75t_R ${name}_$group $inputs]
    }
    incr group
  }
  return $joined
}
set terms [any_of [any_of $differ differ_any_a] differ_any_b]
if {[llength $terms] != 3} { error "eco: the compare tree ends in [llength $terms] terms" }
set repeat [add_cell NOR3x1_ASAP7_75t_R repeat [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]]]
set no_repeat [add_cell OR3x1_ASAP7_75t_R no_repeat [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]]]

# PLACEMENT
# New cells start on a grid over the room, and only they are legalised: every other placed cell is locked for the
# legaliser and placed again after it.
proc legalise {} {
  set movable {}
  foreach inst $::new_cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells that repair adds join the new cells, and their nets are rerouted
proc adopt_repair_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::known_cells [$inst getName]]} continue
    dict set ::known_cells [$inst getName] 1
    lappend ::new_cells $inst
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set ::touched [[$term getNet] getName] [$term getNet]
      }
    }
  }
}

proc place_in_room {insts} {
  set columns 10
  set rows [expr {([llength $insts] + $columns - 1) / $columns}]
  set index 0
  foreach inst $insts {
    set x [expr {$::room_left + ($index % $columns) * ($::room_right - $::room_left) / $columns}]
    set y [expr {$::room_bottom + ($index / $columns) * ($::room_top - $::room_bottom) / $rows}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
place_in_room $new_cells
global_connect
legalise

# CLOCK LEAF AND SCAN CHAIN
# Whether a clock net comes from the clk port through buffers alone
proc ungated_leaf {net} {
  set buffered 0
  while {![llength [$net getBTerms]]} {
    set source [[driver $net] getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
    set buffered 1
  }
  expr {$buffered && [[lindex [$net getBTerms] 0] getName] eq "clk"}
}

# The flag joins the leaf and the scan chain of the bank's flop nearest the room on an ungated clk leaf, just ahead
# of that flop
set neighbour ""
set best inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_mv_bank.* [$inst getName]]} continue
  if {$inst eq $valid} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $room_x) + abs($y - $room_y)}]
  if {$distance >= $best || ![ungated_leaf [[$inst findITerm CLK] getNet]]} continue
  set neighbour $inst
  set best $distance
}
if {$neighbour eq ""} { error "eco: no scan flop of the bank on an ungated clk leaf" }
set leaf [[$neighbour findITerm CLK] getNet]
[$valid findITerm CLK] connect $leaf
[$valid findITerm SE] connect [[$neighbour findITerm SE] getNet]
[$valid findITerm SI] connect [[$neighbour findITerm SI] getNet]
dict set touched [$leaf getName] $leaf
move_term [$neighbour findITerm SI] $valid_low
puts "eco: valid flag on [$leaf getName], ahead of [$neighbour getName] in its scan chain"

# SLEW AND LOAD OF THE COMPARE
# The taps can be long wires, which are buffered before the repeat's arrival is taken. Revision A's cells keep their
# sizes here and in the repair below. Repair shifts neighbours to make room for its buffers, so each of revision
# A's cells goes back to its place after it, and the legaliser then moves the new cells instead.
proc hold_start_cells {hold} {
  set new {}
  foreach inst $::new_cells {
    dict set new [$inst getName] 1
  }
  if {$hold} { set ::places {} }
  foreach inst [$::block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    if {$hold} {
      $inst setDoNotTouch 1
      dict set ::places [$inst getName] [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  if {!$hold} {
    set returned 0
    dict for {name entry} $::places {
      lassign $entry inst location orient
      $inst setDoNotTouch 0
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr returned
      }
    }
    puts "eco: $returned cells of revision A put back after repair"
  }
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
hold_start_cells 1
repair_design -verbose
hold_start_cells 0
adopt_repair_cells
legalise

# GATES ON THE BANK'S SIDE
# A net of the cone that is constant once the inter bit is 0 is held at that constant on a repeat, which is what a
# 0 on the inter bit would give. The bank's loads of the inter bit are followed down such nets while they arrive
# before the repeat does, and are moved to a gated copy of the last one, so that the compare adds to the bank loop
# only where it arrives last. The other loads keep the original nets.
set repeat_arrival [arrival $repeat]
puts [format "eco: repeat arrives at %.1f ps" $repeat_arrival]
set cuts {}
set seen {}
proc follow {net} {
  if {[dict exists $::seen [$net getName]]} return
  dict set ::seen [$net getName] 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[string match eco_bank_* [$inst getName]]} continue
    if {[is_register $inst]} {
      if {[is_bank_endpoint $term]} { dict lappend ::cuts [$net getName] $term }
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {![dict exists $::cone [$output getName]]} continue
    set entry [dict get $::cone [$output getName]]
    if {[dict get $entry held] in {0 1} && [dict get $entry free] ni {0 1} && [dict get $entry arrival] < $::repeat_arrival} {
      follow $output
    } else {
      dict lappend ::cuts [$net getName] $term
    }
  }
}
follow $inter_low

set gates {}
set moved_pins 0
dict for {name terms} $cuts {
  set net [$block findNet $name]
  if {[dict get $cone $name held] == 1} {
    set gated [add_cell OR2x2_ASAP7_75t_R gate_[dict size $gates] [list A $net B $repeat]]
  } else {
    set gated [add_cell AND2x2_ASAP7_75t_R gate_[dict size $gates] [list A $net B $no_repeat]]
  }
  set gate [lindex $new_cells end]
  lassign [[[driver $net] getInst] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set gates $name $gate
  foreach term $terms {
    move_term $term $gated
    incr moved_pins
  }
}
puts "eco: [dict size $gates] gates on the bank's side, $moved_pins pins moved"

# VALID FLAG UPDATE
# Cleared by a reset or a bank clear, set by an insert. The write enable's next state is the gated insert without
# reset. The sequencer's stage[2] flop takes the launch without reset, which the header's bits 34 and 35 (frame and
# row start) make a bank clear.
set first_new [llength $new_cells]
set reset [lindex [tap u_clk_reset.second_stage 1] 0]
set frame_start_low [lindex [tap u_header_queue.head_data\[34\] 1] 0]
set row_start_low [lindex [tap u_header_queue.head_data\[35\] 1] 0]
set hold [add_cell NOR2x1_ASAP7_75t_R valid_hold [list A $reset B $valid_low]]
set frame_or_row [add_cell NAND2x1_ASAP7_75t_R frame_or_row [list A $frame_start_low B $row_start_low]]
set no_clear [add_cell NAND2x1_ASAP7_75t_R no_clear [list A [pin_net u_sequencer.stage\[2\] D] B $frame_or_row]]
set valid_next [add_cell OA21x2_ASAP7_75t_R valid_next [list A1 [pin_net u_mv_bank.write_enable D] A2 $hold B $no_clear]]
[$valid findITerm D] connect $valid_next
place_in_room [lrange $new_cells $first_new end]

global_connect
legalise
set change_cells [llength $new_cells]
puts "eco: $change_cells cells added for the change, the taps' slew buffers among them"

# REPAIR
# Only what now misses is mended. A hold margin of exactly 0 would also pad revision A's narrowest hold paths,
# which is why it lies just below.
hold_start_cells 1
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin -0.01 -verbose
hold_start_cells 0
adopt_repair_cells
legalise
puts "eco: [expr {[llength $new_cells] - $change_cells}] cells added by repair, [llength $new_cells] in all"

# WIRES
# Nets that gained or lost a pin lose their wires, and the router draws them again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
