# Run in openroad with CHECK_TECH_LEF, CHECK_LEF and CHECK_PINS: the abstract must load as a block with a shape on
# every pin. Its pin names go to CHECK_PINS, and the signal pins are counted by edge.
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster napoli]
if {$master eq "NULL"} { error "no block napoli in $::env(CHECK_LEF)" }
if {[$master getType] ne "BLOCK"} { error "napoli is of class [$master getType], not BLOCK" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# PINS
set out [open $::env(CHECK_PINS) w]
set missing {}
array set sides {west 0 east 0 south 0 north 0 inside 0}
array set uses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  puts $out $name
  incr uses([$mterm getSigType])
  set boxes {}
  foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  if {![llength $boxes]} {
    lappend missing $name
    continue
  }
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [lindex $boxes 0]
  set side inside
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == [$master getWidth]} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == [$master getHeight]} {
    set side north
  }
  incr sides($side)
}
close $out
if {[llength $missing]} { error "pins without a shape: [lrange $missing 0 9]" }
if {$sides(inside)} { error "$sides(inside) signal pins off the outline" }

puts [format "PASS  LEF: block napoli, %.3f x %.3f um, %s" $width $height \
  [join [lmap use [lsort [array names uses]] { format "%d %s pins" $uses($use) [string tolower $use] }] ", "]]
puts [format "      signal pins by edge: west %d, north %d, south %d, east %d" \
  $sides(west) $sides(north) $sides(south) $sides(east)]
