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
