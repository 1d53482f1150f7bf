name,figure,value
napoli,bench_list_interval_16x16_cycles,16.85
napoli,bench_list_interval_cycles,16
napoli,cell_area_um2,13209.4
napoli,core_area_um2,52072.9
napoli,die_area_um2,54139.8
napoli,excepted_endpoints,260
napoli,exceptions,14
napoli,hold_slack_ns,0.012119
napoli,logic_and_clock_power_mw,6.58883
napoli,max_delays_ns,1.176
napoli,period_ns,1.176
napoli,power_mw,73.585
napoli,setup_slack_ns,0.03464
napoli,synth_cells,75714
napoli,timed_endpoints,57878
napoli,wire_length_um,1.07921e+06
napoli_eco,bench_list_interval_16x16_cycles,16.85
napoli_eco,bench_list_interval_cycles,16
napoli_eco,cell_area_um2,13224.6
napoli_eco,core_area_um2,52072.9
napoli_eco,die_area_um2,54139.8
napoli_eco,eco_instances,115
napoli_eco,excepted_endpoints,260
napoli_eco,exceptions,14
napoli_eco,hold_slack_ns,0.012119
napoli_eco,logic_and_clock_power_mw,6.59567
napoli_eco,max_delays_ns,1.176
napoli_eco,period_ns,1.176
napoli_eco,power_mw,73.5986
napoli_eco,setup_slack_ns,0.03464
napoli_eco,synth_cells,75829
napoli_eco,timed_endpoints,57882
napoli_eco,wire_length_um,1.08959e+06
