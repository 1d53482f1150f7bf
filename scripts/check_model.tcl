# Run in sta with CHECK_LIB, CHECK_WRAPPER, CHECK_SDC, CHECK_SLACK (the layout's port slack under the same SDC) and
# CHECK_TOLERANCE in ps: each port's worst setup and hold slack through the model must match the layout's
source [file join [file dirname [info script]] port_slack.tcl]
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design napoli_top
read_sdc $::env(CHECK_SDC)
set model_slack $::env(CHECK_SLACK).model
write_port_slack $model_slack

# The model leaves out exceptions with -to or -through, so ports that only a set_max_delay times are listed apart
set bounded {}
set sdc [open $::env(CHECK_SDC)]
while {[gets $sdc line] >= 0} {
  if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} { lappend bounded {*}$names }
}
close $sdc

proc read_slack {file_name} {
  set slacks {}
  set in [open $file_name]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 3} { error "$file_name: unreadable line: $line" }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  return $slacks
}
set layout [read_slack $::env(CHECK_SLACK)]
set model [read_slack $model_slack]

# COMPARISON
set failures {}
set compared 0
array set worst {setup {0 -} hold {0 -}}
dict for {port slacks} $layout {
  if {![dict exists $model $port]} {
    lappend failures "$port: not in the model"
    continue
  }
  foreach side {setup hold} layout_slack $slacks model_slack [dict get $model $port] {
    if {($layout_slack eq "-") != ($model_slack eq "-")} {
      lappend failures "$port $side: $layout_slack ps in the layout, $model_slack in the model"
      continue
    }
    if {$layout_slack eq "-"} continue
    set difference [expr {$model_slack - $layout_slack}]
    if {$port in $bounded} {
      puts [format "      %s %s: %.1f ps through the model, %.1f in the layout, which bounds it by set_max_delay" \
        $port $side $model_slack $layout_slack]
      continue
    }
    incr compared
    if {abs($difference) > abs([lindex $worst($side) 0])} { set worst($side) [list $difference $port] }
    if {abs($difference) > $::env(CHECK_TOLERANCE)} {
      lappend failures [format "%s %s: %.1f ps through the model, %.1f in the layout" $port $side $model_slack $layout_slack]
    }
  }
}

set name [get_name [lindex [get_libs *] 0]]
if {[llength $failures]} {
  puts "FAIL  model $name: [llength $failures] port slacks off by more than $::env(CHECK_TOLERANCE) ps"
  foreach failure [lrange $failures 0 19] { puts "      $failure" }
  exit 1
}
puts [format "PASS  model %s: %d port slacks within %s ps of the layout's (worst setup %+.2f ps at %s, hold %+.2f ps at %s)" \
  $name $compared $::env(CHECK_TOLERANCE) {*}$worst(setup) {*}$worst(hold)]
