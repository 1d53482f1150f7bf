# Hold slack at each listed pin, for one corner and one mode, from the final netlist and its extracted parasitics.
# Run by sta with HOLD_CORNER (SS, TT or FF), HOLD_SDC, HOLD_NETLIST, HOLD_SPEF, HOLD_PINS and HOLD_OUT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(HOLD_CORNER)

# LIBRARIES
# The macros have a typical view only, and it serves every corner
# The releases of each group are those that the platform reads
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { error "hold scenarios: [llength $found] libraries for $group $flavour $corner" }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $::env(HOLD_NETLIST)
link_design napoli
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

# SLACKS
set in [open $::env(HOLD_PINS)]
set out [open $::env(HOLD_OUT) w]
set missing 0
while {[gets $in line] >= 0} {
  set name [lindex [split $line "\t"] end]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr missing
    continue
  }
  set slack [get_property $pin slack_min]
  puts $out "$name\t$slack"
}
close $in
close $out
if {$missing} { error "hold scenarios: $missing pins not found" }
puts "hold scenarios: $corner [file rootname [file tail $::env(HOLD_SDC)]] written to $::env(HOLD_OUT)"
