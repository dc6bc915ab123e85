name,figure,value
dse,bench_latency_cycles,354
dse,bench_slot_cycles,352
dse,cell_area_um2,450905
dse,core_area_um2,5.17028e+06
dse,die_area_um2,5.27291e+06
dse,excepted_endpoints,366
dse,exceptions,7
dse,hold_slack_ns,0.01996
dse,kernels_per_s,227273
dse,max_delays_ns,25
dse,period_ns,12.5
dse,power_mw,105.544
dse,setup_slack_ns,0.500284
dse,synth_cells,67497
dse,timed_endpoints,15534
dse,wire_length_um,2.057e+06
