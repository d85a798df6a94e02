name,figure,value
nlm_tile,bench_latency_cycles,19
nlm_tile,cell_area_um2,4038.14
nlm_tile,core_area_um2,6202.11
nlm_tile,die_area_um2,6551.8
nlm_tile,excepted_endpoints,0
nlm_tile,exceptions,2
nlm_tile,hold_slack_ns,0.008998
nlm_tile,period_ns,0.833
nlm_tile,power_mw,8.9868
nlm_tile,setup_slack_ns,0.008463
nlm_tile,synth_cells,22592
nlm_tile,timed_endpoints,14700
nlm_tile,wire_length_um,161038
nlm_top,bench_mpixels_per_s,686
nlm_top,cell_area_um2,7598.18
nlm_top,core_area_um2,150358
nlm_top,die_area_um2,152126
nlm_top,excepted_endpoints,1432
nlm_top,exceptions,16
nlm_top,hold_slack_ns,0.005961
nlm_top,max_delays_ns,31.636
nlm_top,period_ns,0.833
nlm_top,power_mw,143.444
nlm_top,setup_slack_ns,0.032595
nlm_top,synth_cells,32652
nlm_top,timed_endpoints,60730
nlm_top,wire_length_um,1.12714e+06
