name,figure,value
atg_bank,bench_cycles,4417
atg_bank,bench_hit_latency_max,11
atg_bank,bench_hit_latency_min,11
atg_bank,bench_random_translations_per_cycle,2.694
atg_bank,bench_response_latency_max,9
atg_bank,bench_response_latency_min,9
atg_bank,bench_responses_per_cycle,4
atg_bank,bench_translations_per_cycle,4
atg_bank,cell_area_um2,3970.1
atg_bank,core_area_um2,12285.1
atg_bank,die_area_um2,12789.2
atg_bank,excepted_endpoints,0
atg_bank,exceptions,2
atg_bank,hold_slack_ns,0.004955
atg_bank,period_ns,0.941
atg_bank,power_mw,29.5133
atg_bank,setup_slack_ns,0.018497
atg_bank,synth_cells,22384
atg_bank,timed_endpoints,20342
atg_bank,wire_length_um,167718
atg_top,bench_cycles,4417
atg_top,bench_hit_latency_max,11
atg_top,bench_hit_latency_min,11
atg_top,bench_random_translations_per_cycle,2.694
atg_top,bench_response_latency_max,9
atg_top,bench_response_latency_min,9
atg_top,bench_responses_per_cycle,4
atg_top,bench_translations_per_cycle,4
atg_top,cell_area_um2,6363.54
atg_top,core_area_um2,149093
atg_top,die_area_um2,150882
atg_top,excepted_endpoints,8
atg_top,exceptions,6
atg_top,hit_latency_spread,0
atg_top,hold_slack_ns,0.000419
atg_top,max_delays_ns,0.941
atg_top,period_ns,0.941
atg_top,power_mw,256.056
atg_top,response_latency_spread,0
atg_top,setup_slack_ns,0.005804
atg_top,synth_cells,29414
atg_top,timed_endpoints,30156
atg_top,wire_length_um,785381
