name,figure,value
sbr_link,bench_carriers_out,24
sbr_link,bench_latency_spread_ps,0
sbr_link,bench_link_words_per_cycle,1
sbr_link,cell_area_um2,3637.42
sbr_link,core_area_um2,4992.66
sbr_link,die_area_um2,5192.05
sbr_link,excepted_endpoints,530
sbr_link,exceptions,26
sbr_link,hold_slack_ns,0.001534
sbr_link,max_delays_ns,13.791
sbr_link,period_ns,0.941
sbr_link,power_mw,2.63601
sbr_link,setup_slack_ns,0.111582
sbr_link,synth_cells,16506
sbr_link,timed_endpoints,24122
sbr_link,wire_length_um,114466
sbr_top,bench_carriers_out,24
sbr_top,bench_latency_spread_ps,0
sbr_top,bench_link_words_per_cycle,1
sbr_top,cell_area_um2,10379.4
sbr_top,core_area_um2,40025
sbr_top,die_area_um2,40955.2
sbr_top,excepted_endpoints,478
sbr_top,exceptions,30
sbr_top,hold_slack_ns,-0.023577
sbr_top,max_delays_ns,11.548
sbr_top,period_ns,0.941
sbr_top,power_mw,67.7406
sbr_top,setup_slack_ns,-0.039088
sbr_top,synth_cells,54618
sbr_top,timed_endpoints,55828
sbr_top,wire_length_um,591148
