# Run in sta with CHECK_LIBS (a file that lists the Liberty files), CHECK_NETLIST and CHECK_SDC: the constraints must
# read against the netlist without a message, so that every name matches
set libraries [open $::env(CHECK_LIBS)]
foreach library [split [string trim [read $libraries]]] { read_liberty $library }
close $libraries
read_verilog $::env(CHECK_NETLIST)
link_design napoli

sta::redirect_string_begin
set failed [catch { read_sdc $::env(CHECK_SDC) } error]
set messages [sta::redirect_string_end]
if {$failed} { append messages $error }
if {[string trim $messages] ne ""} {
  puts "FAIL  SDC [file tail $::env(CHECK_SDC)]: messages while reading it against [file tail $::env(CHECK_NETLIST)]"
  puts [string trim $messages]
  exit 1
}
set ports [llength [get_ports *]]
puts "PASS  SDC [file tail $::env(CHECK_SDC)]: read against [file tail $::env(CHECK_NETLIST)] ($ports ports) without a message"
