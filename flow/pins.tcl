set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::die_left [expr {[$die xMin] / double($dbu)}]
set ::die_bottom [expr {[$die yMin] / double($dbu)}]
set ::die_right [expr {[$die xMax] / double($dbu)}]
set ::die_top [expr {[$die yMax] / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads pins evenly between two points of an edge, on the 48 nm tracks that M4 and M5 share
proc spread_pins {names side from to} {
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    switch $side {
      west { set location [list $::die_left $track] }
      north { set location [list $track $::die_top] }
      south { set location [list $track $::die_bottom] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# WEST EDGE
# Headers at the top, then answers, then the list bus towards the south band
set west [ports_matching {hdr_valid hdr_ready hdr_data* sel_valid sel_ready sel_data* lst_parser_* lst_inter_* lst_last lst_data*}]
spread_pins [lreverse $west] west [expr {$::die_bottom + 2}] [expr {$::die_top - 2}]

# NORTH EDGE
# The field enters above the temporal macros, which stand in the middle of the north band
set north [ports_matching {tmv_valid tmv_ready tmv_data*}]
set middle [expr {($::die_left + $::die_right) / 2}]
spread_pins $north north [expr {$middle - 30}] [expr {$middle + 30}]

# SOUTH EDGE
# clk within 5 um of the southeast corner, its reset beside it
place_pin -pin_name clk -layer M5 -location [list [expr {$::die_right - 2.004}] $::die_bottom] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$::die_right - 3.444}] $::die_bottom] -force_to_die_boundary
set south [ports_matching {presetn pclk apb_* scan_en scan_in* scan_out*}]
spread_pins $south south [expr {$::die_left + 10}] [expr {$::die_right - 10}]
