name,figure,value
nlm_tile,bench_latency_cycles,18
nlm_tile,bench_workload_start_ns,67.89
nlm_tile,cell_area_um2,3550.55
nlm_tile,core_area_um2,5590.89
nlm_tile,die_area_um2,6551.8
nlm_tile,excepted_endpoints,0
nlm_tile,exceptions,2
nlm_tile,hold_slack_ns,0.008645
nlm_tile,period_ns,0.833
nlm_tile,power_mw,17.234
nlm_tile,setup_slack_ns,0.011091
nlm_tile,synth_cells,19743
nlm_tile,timed_endpoints,11668
nlm_tile,wire_length_um,152279
nlm_top,bench_mpixels_per_s,686
nlm_top,cell_area_um2,7057.48
nlm_top,core_area_um2,150358
nlm_top,die_area_um2,152126
nlm_top,excepted_endpoints,308
nlm_top,exceptions,16
nlm_top,hold_slack_ns,0.003189
nlm_top,max_delays_ns,31.986
nlm_top,period_ns,0.833
nlm_top,power_mw,201.506
nlm_top,setup_slack_ns,0.043765
nlm_top,synth_cells,30814
nlm_top,timed_endpoints,58734
nlm_top,wire_length_um,1.13283e+06
