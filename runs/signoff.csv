name,figure,value
barograph,bench_cycles,27880
barograph,bench_mevents_per_s,400
barograph,bench_start_latency_cycles,6
barograph,bench_window_end_ns,270775
barograph,bench_window_start_ns,250775
barograph,cell_area_um2,845543
barograph,core_area_um2,3.6316e+06
barograph,die_area_um2,6.9762e+06
barograph,excepted_endpoints,914
barograph,exceptions,15
barograph,hold_slack_ns,0.051254
barograph,max_delays_ns,30
barograph,multicycles,3
barograph,period_ns,10
barograph,power_mw,107.214
barograph,setup_slack_ns,0.113235
barograph,start_latency_spread_cycles,0
barograph,synth_cells,37307
barograph,timed_endpoints,94374
barograph,wire_length_um,2.98059e+06
