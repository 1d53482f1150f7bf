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

# LATE CLOCK BRANCHES
# Each listed buffer is hung on its new net, and both nets are routed again (flow/clock_branches.tcl)
if {[info exists ::env(CLOCK_BRANCH_LIST)]} {
  set list [open $::env(CLOCK_BRANCH_LIST)]
  foreach line [split [string trim [read $list]] \n] {
    if {$line eq ""} continue
    lassign $line out_name target_name
    set out [$block findNet $out_name]
    set target [$block findNet $target_name]
    if {$out eq "NULL" || $target eq "NULL"} { error "clock branches: no net $out_name or $target_name" }
    set input ""
    foreach term [$out getITerms] {
      if {[$term isOutputSignal]} { set input [[$term getInst] findITerm A] }
    }
    if {$input eq ""} { error "clock branches: $out_name has no driver" }
    set parent [$input getNet]
    $input disconnect
    $input connect $target
    foreach changed [list $parent $target] {
      set wire [$changed getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "clock branches: [[$input getInst] getName] from [$parent getName] to $target_name"
  }
  close $list
}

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
