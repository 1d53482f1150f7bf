# RESET PORT BUFFERS
# The port buffering of global placement leaves presetn bare once it feeds synchronizers in both clock domains, and
# sign-off wants a buffer behind every port. A reset port whose loads are not a single buffer gets one at its pin,
# kept from later buffer removal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {rst_n presetn} {
  set bterm [$block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_input -net_name ${name}_buffered]

  # Later buffer removal in repair would take it out again
  set_dont_touch [get_cells [$buffer getName]]
  puts "port buffer: $name as [$buffer getName]"
}
