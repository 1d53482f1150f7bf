source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# Extracted wires at both corners, from the final report
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/7_eco_electrical_before.txt

# REPAIR
# Slew and load, where the delay cells of hold repair drive long wires. Resizing can take time from short paths, so
# hold and setup are mended after it, but only where they miss: the margins were met on these wires before.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 0 -verbose
repair_timing -setup -setup_margin 0 -verbose
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
detailed_placement
check_placement -verbose
global_route -end_incremental

# DETAILED ROUTE
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
