# Run in sta with CHECK_LIB, CHECK_PORTS (the ports written with the model) and CHECK_PINS: the model must read, and
# every port that the layout times must have its arcs
read_liberty $::env(CHECK_LIB)
set cell [lindex [get_lib_cells */napoli] 0]
if {$cell eq ""} { error "no cell napoli in $::env(CHECK_LIB)" }

# ARCS BY PIN
array set roles {}
array set counts {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  incr counts($role)
  lappend roles([[$arc_set to] name]) $role
  if {$role in {"Reg Clk to Q" combinational}} { lappend roles([[$arc_set from] name]) "from $role" }
}

# PORTS OF THE LAYOUT
set failures {}
set timed 0
set clocks {}
set ports [open $::env(CHECK_PORTS)]
while {[gets $ports line] >= 0} {
  lassign $line kind name late early
  if {$kind eq "period"} {
    lappend clocks $name
    continue
  }
  if {$kind ni {input output}} continue
  if {[$cell find_liberty_port $name] eq "NULL"} {
    lappend failures "$name: no pin"
    continue
  }
  set have [expr {[info exists roles($name)] ? $roles($name) : {}}]
  if {$kind eq "input"} {
    set late_roles {setup recovery "from combinational"}
    set early_roles {hold removal "from combinational"}
  } else {
    set late_roles {"Reg Clk to Q" combinational}
    set early_roles $late_roles
  }
  foreach {side count wanted} [list late $late $late_roles early $early $early_roles] {
    if {$count && ![llength [lmap role $have { if {$role in $wanted} { set role } else continue }]]} {
      lappend failures "$name: timed $side in the layout, no arc in the model"
    }
  }
  if {$late || $early} { incr timed }
}
close $ports
foreach clock $clocks {
  set have [expr {[info exists roles($clock)] ? $roles($clock) : {}}]
  foreach role {"min clock tree path" "max clock tree path" period} {
    if {$role ni $have} { lappend failures "$clock: no $role arc" }
  }
}

# PIN NAMES
set out [open $::env(CHECK_PINS) w]
set pins 0
foreach port [get_lib_pins [get_full_name $cell]/*] {
  if {[$port is_bus]} continue
  puts $out [get_full_name $port]
  incr pins
}
close $out

if {[llength $failures]} {
  puts "FAIL  Liberty [get_name [$cell liberty_library]]: [llength $failures] misses"
  foreach failure [lrange $failures 0 19] { puts "      $failure" }
  exit 1
}
puts [format "PASS  Liberty %s: %d pins, %d ports timed in the layout, each with its arcs" \
  [get_name [$cell liberty_library]] $pins $timed]
puts "      arcs: [join [lmap role [lsort [array names counts]] { format "%d %s" $counts($role) $role }] ", "]"
