name,figure,value
dse,bench_latency_cycles,354
dse,bench_slot_cycles,352
dse,cell_area_um2,452922
dse,core_area_um2,5.17028e+06
dse,die_area_um2,5.27291e+06
dse,excepted_endpoints,396
dse,exceptions,9
dse,hold_slack_ns,0.058433
dse,kernels_per_s,227273
dse,max_delays_ns,25
dse,period_ns,12.5
dse,power_mw,108.143
dse,setup_slack_ns,0.306376
dse,synth_cells,67933
dse,timed_endpoints,22033
dse,wire_length_um,2.07492e+06
dse_eco1,bench_latency_cycles,354
dse_eco1,bench_slot_cycles,352
dse_eco1,cell_area_um2,454091
dse_eco1,core_area_um2,5.17028e+06
dse_eco1,die_area_um2,5.27291e+06
dse_eco1,eco_cells,201
dse_eco1,excepted_endpoints,396
dse_eco1,exceptions,9
dse_eco1,hold_slack_ns,0.058433
dse_eco1,kernels_per_s,227273
dse_eco1,max_delays_ns,25
dse_eco1,period_ns,12.5
dse_eco1,power_mw,108.151
dse_eco1,setup_slack_ns,0.044464
dse_eco1,synth_cells,67243
dse_eco1,timed_endpoints,22033
dse_eco1,wire_length_um,2.08943e+06
dse_eco2,bench_latency_cycles,354
dse_eco2,bench_slot_cycles,352
dse_eco2,cell_area_um2,456912
dse_eco2,core_area_um2,5.17028e+06
dse_eco2,die_area_um2,5.27291e+06
dse_eco2,eco_cells,231
dse_eco2,excepted_endpoints,436
dse_eco2,exceptions,9
dse_eco2,hold_slack_ns,0.052526
dse_eco2,kernels_per_s,227273
dse_eco2,max_delays_ns,25
dse_eco2,period_ns,12.5
dse_eco2,power_mw,108.25
dse_eco2,setup_slack_ns,0.028823
dse_eco2,synth_cells,67633
dse_eco2,timed_endpoints,22233
dse_eco2,wire_length_um,2.14325e+06
