name,figure,value
barograph,bench_cycles,27880
barograph,bench_mevents_per_s,400
barograph,bench_start_latency_cycles,6
barograph,bench_window_end_ns,270775
barograph,bench_window_start_ns,250775
barograph,cell_area_um2,920980
barograph,core_area_um2,3.6316e+06
barograph,die_area_um2,6.9762e+06
barograph,hold_slack_ns,0.011632
barograph,period_ns,10
barograph,power_mw,114.981
barograph,setup_slack_ns,-0.009874
barograph,synth_cells,37246
barograph,wire_length_um,3.07858e+06
