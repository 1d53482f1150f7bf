include = ["signoff/napoli_eco.limits.toml", "signoff/napoli.power.toml", "signoff/napoli_eco.faults.toml"]
design = "build/eco/design.json"
patience = 3

# REVISION B'S FILES
# The synthesised netlist is revision A's with the ECO carried back from the final netlists (make eco-netlist), which
# the equivalence checker proves equal to the patched RTL (make eco-equiv). The patched RTL's own resynthesis maps
# the untouched warp solver anew, and its 91 arithmetic registers stayed undecided against the final netlist.
[files]
synth = "build/eco/netlist/napoli.v"
def = "build/eco/layout/napoli_eco_final.def"
gds = "build/eco/layout/napoli_eco_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer of its own domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "tmv_data[111]", "tmv_data[112]", "tmv_data[113]", "tmv_data[114]", "tmv_data[115]", "tmv_data[116]", "tmv_data[117]", "tmv_data[118]", "tmv_data[119]", "tmv_data[120]", "tmv_data[121]", "tmv_data[122]", "tmv_data[123]", "tmv_data[124]", "tmv_data[125]", "tmv_data[126]", "tmv_data[127]"]
reason = "the interface specification ignores these bits: APB word addresses, write data bits that no register holds, and the unused top of a tmv_ beat"

# CONFIGURATION CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.waiting"]
reason = "request, acknowledge and waiting mark of the configuration handshake, each a level from a flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.staging_temporal_enable", "u_config_sync.staging_ref_dist", "u_config_sync.staging_frame_wmax", "u_config_sync.staging_frame_hmax"]
to = ["u_config_sync.pending_temporal_enable", "u_config_sync.pending_ref_dist", "u_config_sync.pending_frame_wmax", "u_config_sync.pending_frame_hmax"]
reason = "the staging set is held while the request is open, and the clk side loads pending only on the synchronized request"

# PORTS OUTSIDE THE LOCKED TABLE
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after global placement and again by clock leaf after the clock tree"

# FREEZE AGAINST REVISION A
# The ECO starts from revision A's routed layout and changes only metal and vias: every cell, spares and fill
# included, keeps its master and place, and the clock tree, the pins and the outline stay as they are. The flag is a
# spare flop that revision A already clocks and holds in a scan chain. M8 and M9 hold only the power grid and are
# frozen whole. Below them the grid shares its layers with rerouted signal wires, and the grid check judges it there.
[frozen]
start = "build/layout/napoli_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# ECO SIZE
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# AREA AND POWER
# Revision B places at most 85,300 instances, revision A's bound plus the ECO's 300, and its logic and clock power on
# the workload is at most 6.17 mW, 5% below release 1.0's 6.495 mW
[[goal]]
figure = "placed_cells"
max = 85300

[[goal]]
figure = "logic_and_clock_power_mw"
value = "power_mw - macro_power_mw"
max = 6.17
