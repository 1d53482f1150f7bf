lassign $argv lanes out_dir sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set libs {}
foreach vt {L R SL} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256} {
  lappend libs $lib_dir/$macro.lib
}

# Only DFFHQN has a scan twin (SDFH), so every other flop, latch and clock cell is barred here
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
read_liberty -dont_use $barred {*}$libs

# SETTINGS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# DESIGN
read_rtl -top napoli -parameter WARP_LANES=$lanes -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical * -filter {ref_name =~ ICG*}]

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist $out_dir/napoli.v

# COUNTS BY CLASS
set classes {flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 ties 0 macros 0}
set flavours {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    DFF* - SDF* { dict incr classes flops }
    ICG* { dict incr classes clock_gates }
    BUF* - HB* { dict incr classes buffers }
    INV* { dict incr classes inverters }
    TIE* { dict incr classes ties }
    fakeram* { dict incr classes macros }
    default { dict incr classes logic }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { dict incr flavours $flavour }
}
set cells 0
dict for {flavour count} $flavours { incr cells $count }
set out [open $out_dir/counts.txt w]
puts $out "warp_lanes $lanes"
dict for {class count} $classes { puts $out "$class $count" }
puts $out "standard_cells $cells"
dict for {flavour count} $flavours { puts $out [format "vt_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]] }
close $out
