kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_64x256 = 1.2

# CLOCKS
# The 950 MHz speed grade: the main clock in functional mode at 1.052 ns; every other bar is the 850 MHz grade's.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PARSER PORTS
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "sel_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "lst_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# TEMPORAL FIELD
[[timing.port]]
name = "tmv_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_list_interval_cycles"
max = 16.0

# OUTLINE
# The released outline, 184.761 x 293.026 um, is in the integrator's floorplan: the die may shrink, never grow.
[[goal]]
figure = "die_area_um2"
max = 54140.0
