name,figure,value
nlm,bench_busy_from_ns,3119.3
nlm,bench_busy_to_ns,9300.4
nlm,bench_cycles,7633
nlm,bench_latency_bound_cycles,69
nlm,bench_target_cycles,38.087
nlm,cell_area_um2,16440
nlm,core_area_um2,50356.1
nlm,die_area_um2,52330.9
nlm,excepted_endpoints,59230
nlm,exceptions,33
nlm,hold_slack_ns,0.01051
nlm,max_delays_ns,25.176
nlm,period_ns,1.176
nlm,power_mw,72.8877
nlm,setup_slack_ns,0.020755
nlm,synth_cells,97750
nlm,timed_endpoints,160719
nlm,wire_length_um,858209
nlm_x_bounding,bench_cycles,7633
nlm_x_bounding,bench_latency_bound_cycles,69
nlm_x_bounding,bench_target_cycles,38.087
nlm_x_bounding,cell_area_um2,16056.3
nlm_x_bounding,core_area_um2,50356.1
nlm_x_bounding,die_area_um2,52330.9
nlm_x_bounding,excepted_endpoints,59148
nlm_x_bounding,exceptions,33
nlm_x_bounding,hold_slack_ns,0.008856
nlm_x_bounding,max_delays_ns,25.176
nlm_x_bounding,period_ns,1.176
nlm_x_bounding,power_mw,71.9441
nlm_x_bounding,setup_slack_ns,0.021685
nlm_x_bounding,synth_cells,97744
nlm_x_bounding,timed_endpoints,160660
nlm_x_bounding,wire_length_um,839490
