# SRAM PINS ON TRACKS
# Most macros stand with their M4 pins 37 nm above an M4 track, where the router finds no way into them (DRT-0073).
# Each is moved down until its pins are on the tracks. The rows cut around the columns leave about 0.2 um under
# each column and 0.05 um over it, so every move in this hook goes down.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
proc ::move_macro {inst shift} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
  puts "sram moved: [$inst getName] by $shift nm"
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set centre ""
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach box [[lindex [$term getMPins] 0] getGeometry] {
      if {[$box getTechLayer] eq $m4} { set centre [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
    if {$centre ne ""} break
  }
  if {$centre eq ""} continue
  if {[$inst getOrient] ni {R0 MY}} { set centre [expr {[$master getHeight] - $centre}] }
  set offset [expr {([lindex [$inst getLocation] 1] + $centre - $track_origin) % $track_pitch}]
  if {$offset} { ::move_macro $inst [expr {-$offset}] }
}

# GAPS IN THE COLUMNS
# The lowest pin of each SRAM lies 48 nm above its edge, and the obstruction of an SRAM abutting below it is wide M4
# metal, which needs 72 nm. From the top of each column down, every SRAM that carries another is moved down until
# one track lies between them.
set macros [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set above [$other getBBox]
    if {[$above yMin] <= [$box yMin] || [$above xMax] <= [$box xMin] || [$box xMax] <= [$above xMin]} continue
    set gap [expr {[$above yMin] - [$box yMax]}]
    if {$gap < $track_pitch} {
      ::move_macro $inst [expr {$gap - $track_pitch}]
      set box [$inst getBBox]
    }
  }
}

# SUPPLY GRID
# Laid again, so that its vias meet the moved supply pins
source [file join [file dirname [info script]] pdn.tcl]
pdngen -ripup
pdngen

# CLOCK WIRES
# The platform's clock estimate is close to M2's resistance, while the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. Their clock
# pins are taken off before the tree is built and put back on the register tree's leaves after it.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
