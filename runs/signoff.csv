name,figure,value
napoli,bench_list_interval_16x16_cycles,16.85
napoli,bench_list_interval_cycles,16
napoli,cell_area_um2,13092
napoli,core_area_um2,51802.4
napoli,die_area_um2,53869.8
napoli,excepted_endpoints,260
napoli,exceptions,14
napoli,hold_slack_ns,0.011542
napoli,logic_and_clock_power_mw,5.41957
napoli,max_delays_ns,1.176
napoli,period_ns,1.176
napoli,power_mw,72.3903
napoli,setup_slack_ns,0.028363
napoli,synth_cells,74579
napoli,timed_endpoints,57914
napoli,wire_length_um,1.07767e+06
napoli_eco,bench_list_interval_16x16_cycles,16.85
napoli_eco,bench_list_interval_cycles,16
napoli_eco,cell_area_um2,13107.7
napoli_eco,core_area_um2,51802.4
napoli_eco,die_area_um2,53869.8
napoli_eco,eco_instances,120
napoli_eco,excepted_endpoints,260
napoli_eco,exceptions,14
napoli_eco,hold_slack_ns,0.010768
napoli_eco,logic_and_clock_power_mw,5.42682
napoli_eco,max_delays_ns,1.176
napoli_eco,period_ns,1.176
napoli_eco,power_mw,72.4007
napoli_eco,setup_slack_ns,0.028359
napoli_eco,synth_cells,74700
napoli_eco,timed_endpoints,57918
napoli_eco,wire_length_um,1.08777e+06
