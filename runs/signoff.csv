name,figure,value
nacrite,bench_issue_interval,2
nacrite,bench_vector_cycles,3.7
nacrite,cell_area_um2,7649.94
nacrite,core_area_um2,20575.4
nacrite,die_area_um2,21851
nacrite,excepted_endpoints,4232
nacrite,exceptions,10
nacrite,frame_rate_fps,62.5645
nacrite,hold_slack_ns,0.008035
nacrite,max_delays_ns,10.9375
nacrite,period_ns,0.9375
nacrite,power_mw,53.1078
nacrite,setup_slack_ns,0.009185
nacrite,synth_cells,48197
nacrite,timed_endpoints,28990
nacrite,wire_length_um,259653
