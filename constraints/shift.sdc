# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
# The tester drives and samples every port at 2 ns from the mean clock arrival, a fifth of the shift period
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Scan chains 0 to 6 on clk, chain 7 on pclk
set clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs
set_input_delay {*}$pclk_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# Functional ports of the clk domain
set clk_inputs [get_ports {hdr_valid hdr_data[*] sel_valid sel_data[*] lst_parser_ready lst_inter_ready tmv_valid tmv_data[*]}]
set clk_outputs [get_ports {hdr_ready sel_ready lst_data[*] lst_last lst_parser_valid lst_inter_valid tmv_ready}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 2000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 2000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# ASYNCHRONOUS RESET INPUTS
# Each reset port starts at its own clock's edge, so that the bound below has a start
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
# rst_n and presetn are asynchronous and each feeds only its two-flop synchronizer, so the wire to the first stage is bounded instead of timed
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer's first stage may resolve either way, so no hold check applies
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The tester's clk and pclk keep no phase, every crossing ends in a synchronizer or in a set qualified by one, and no chain mixes the clocks
# From clk to pclk the crossing wires are bounded to one clk period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# A hold check from clk to pclk has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# From pclk to clk the crossing wires are bounded to one clk period as well
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# A hold check from pclk to clk has no meaning either
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
