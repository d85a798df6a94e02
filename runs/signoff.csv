name,figure,value
nlm_tile,bench_latency_cycles,19
nlm_tile,bench_workload_start_ns,68.723
nlm_tile,cell_area_um2,3777.2
nlm_tile,core_area_um2,6022.34
nlm_tile,die_area_um2,6551.8
nlm_tile,excepted_endpoints,0
nlm_tile,exceptions,2
nlm_tile,hold_slack_ns,0.008211
nlm_tile,period_ns,0.833
nlm_tile,power_mw,18.6292
nlm_tile,setup_slack_ns,0.014068
nlm_tile,synth_cells,21865
nlm_tile,timed_endpoints,13896
nlm_tile,wire_length_um,156797
nlm_top,bench_mpixels_per_s,686
nlm_top,cell_area_um2,6975.12
nlm_top,core_area_um2,150358
nlm_top,die_area_um2,152126
nlm_top,excepted_endpoints,308
nlm_top,exceptions,16
nlm_top,hold_slack_ns,0.005886
nlm_top,max_delays_ns,31.986
nlm_top,period_ns,0.833
nlm_top,power_mw,211.442
nlm_top,setup_slack_ns,0.046067
nlm_top,synth_cells,30534
nlm_top,timed_endpoints,58440
nlm_top,wire_length_um,1.11713e+06
