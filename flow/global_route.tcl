# LAYER ADJUSTMENTS
# Over the SRAM columns M6 is the only free horizontal layer, and its tracks between the straps are easy for the
# detailed router, so M6 and M7 keep more of their capacity than the platform's flat 0.25 leaves them. The vertical
# overflow that remains lies one track over on M3 and M5, in rows of logic away from the SRAM pins, and those two
# layers keep a reserve of 0.2.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# HOLD CELLS
# The flow bars every cell with xp in its name, the delay cells among them. This stage's list names those cells one
# by one without the two larger delay cells, so that its hold repair uses them as the repair after the clock tree does.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "*xp*_ASAP7*"} {
    lappend barred $pattern
    continue
  }
  foreach cell [get_lib_cells */$pattern] {
    if {![regexp {^HB[34]} [get_name $cell]]} { lappend barred [get_name $cell] }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
