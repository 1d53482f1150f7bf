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
