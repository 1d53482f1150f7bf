name,figure,value
napoli,bench_list_interval_16x16_cycles,16.85
napoli,bench_list_interval_cycles,16
napoli,cell_area_um2,13596.1
napoli,core_area_um2,52375.3
napoli,die_area_um2,54465.2
napoli,excepted_endpoints,260
napoli,exceptions,14
napoli,hold_slack_ns,0.010059
napoli,max_delays_ns,1.176
napoli,period_ns,1.176
napoli,power_mw,73.4779
napoli,setup_slack_ns,0.035691
napoli,synth_cells,75714
napoli,timed_endpoints,57878
napoli,wire_length_um,1.12901e+06
napoli_eco,bench_list_interval_16x16_cycles,16.85
napoli_eco,bench_list_interval_cycles,16
napoli_eco,cell_area_um2,13612.8
napoli_eco,core_area_um2,52375.3
napoli_eco,die_area_um2,54465.2
napoli_eco,eco_instances,129
napoli_eco,excepted_endpoints,260
napoli_eco,exceptions,14
napoli_eco,hold_slack_ns,0.010049
napoli_eco,max_delays_ns,1.176
napoli_eco,period_ns,1.176
napoli_eco,power_mw,73.486
napoli_eco,setup_slack_ns,0.035691
napoli_eco,synth_cells,75843
napoli_eco,timed_endpoints,57882
napoli_eco,wire_length_um,1.13775e+06
