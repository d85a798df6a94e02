name,figure,value
nlm_tile,bench_latency_cycles,19
nlm_tile,cell_area_um2,4013.57
nlm_tile,core_area_um2,6202.11
nlm_tile,die_area_um2,6551.8
nlm_tile,excepted_endpoints,0
nlm_tile,exceptions,2
nlm_tile,hold_slack_ns,0.006122
nlm_tile,period_ns,0.941
nlm_tile,power_mw,7.64737
nlm_tile,setup_slack_ns,0.033842
nlm_tile,synth_cells,22157
nlm_tile,timed_endpoints,14700
nlm_tile,wire_length_um,160133
nlm_top,bench_mpixels_per_s,607.3
nlm_top,cell_area_um2,7633.45
nlm_top,core_area_um2,150358
nlm_top,die_area_um2,152126
nlm_top,excepted_endpoints,1432
nlm_top,exceptions,16
nlm_top,hold_slack_ns,0.00995
nlm_top,max_delays_ns,21.852
nlm_top,period_ns,0.941
nlm_top,power_mw,129.168
nlm_top,setup_slack_ns,0.076693
nlm_top,synth_cells,33185
nlm_top,timed_endpoints,60360
nlm_top,wire_length_um,1.13562e+06
