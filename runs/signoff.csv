name,figure,value
napoli,bench_list_interval_16x16_cycles,16.85
napoli,bench_list_interval_cycles,16
napoli,cell_area_um2,13321.8
napoli,core_area_um2,51802.4
napoli,die_area_um2,53888.6
napoli,excepted_endpoints,260
napoli,exceptions,14
napoli,hold_slack_ns,0.010782
napoli,logic_and_clock_power_mw,5.63093
napoli,max_delays_ns,1.176
napoli,period_ns,1.176
napoli,power_mw,72.6086
napoli,setup_slack_ns,0.032375
napoli,synth_cells,74705
napoli,timed_endpoints,58132
napoli,wire_length_um,1.06447e+06
napoli_950,bench_list_interval_16x16_cycles,16.85
napoli_950,bench_list_interval_cycles,16
napoli_950,cell_area_um2,13581.8
napoli_950,core_area_um2,51802.4
napoli_950,die_area_um2,53888.6
napoli_950,excepted_endpoints,260
napoli_950,exceptions,14
napoli_950,hold_slack_ns,0.010447
napoli_950,logic_and_clock_power_mw,6.64805
napoli_950,max_delays_ns,1.052
napoli_950,period_ns,1.052
napoli_950,power_mw,79.2351
napoli_950,setup_slack_ns,0.024458
napoli_950,synth_cells,75830
napoli_950,timed_endpoints,58136
napoli_950,wire_length_um,1.21395e+06
napoli_950_eco,bench_list_interval_16x16_cycles,16.85
napoli_950_eco,bench_list_interval_cycles,16
napoli_950_eco,cell_area_um2,13581.8
napoli_950_eco,core_area_um2,51802.4
napoli_950_eco,die_area_um2,53888.6
napoli_950_eco,eco_instances,0
napoli_950_eco,excepted_endpoints,260
napoli_950_eco,exceptions,14
napoli_950_eco,hold_slack_ns,0.010447
napoli_950_eco,logic_and_clock_power_mw,6.65805
napoli_950_eco,max_delays_ns,1.052
napoli_950_eco,period_ns,1.052
napoli_950_eco,power_mw,79.2492
napoli_950_eco,setup_slack_ns,0.024458
napoli_950_eco,synth_cells,75959
napoli_950_eco,timed_endpoints,58138
napoli_950_eco,wire_length_um,1.21948e+06
napoli_eco,bench_list_interval_16x16_cycles,16.85
napoli_eco,bench_list_interval_cycles,16
napoli_eco,cell_area_um2,13321.8
napoli_eco,core_area_um2,51802.4
napoli_eco,die_area_um2,53888.6
napoli_eco,eco_instances,0
napoli_eco,excepted_endpoints,260
napoli_eco,exceptions,14
napoli_eco,hold_slack_ns,0.010783
napoli_eco,logic_and_clock_power_mw,5.63656
napoli_eco,max_delays_ns,1.176
napoli_eco,period_ns,1.176
napoli_eco,power_mw,72.6157
napoli_eco,setup_slack_ns,0.032453
napoli_eco,synth_cells,74829
napoli_eco,timed_endpoints,58134
napoli_eco,wire_length_um,1.06903e+06
