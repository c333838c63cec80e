name,figure,value
nlm,bench_cycles,7633
nlm,bench_latency_bound_cycles,69
nlm,bench_target_cycles,38.087
nlm,cell_area_um2,15943.3
nlm,core_area_um2,50356.1
nlm,die_area_um2,52330.9
nlm,excepted_endpoints,40616
nlm,exceptions,33
nlm,hold_slack_ns,0.009667
nlm,max_delays_ns,25.176
nlm,period_ns,1.176
nlm,power_mw,71.9056
nlm,setup_slack_ns,0.021849
nlm,synth_cells,96106
nlm,timed_endpoints,160658
nlm,wire_length_um,836182
