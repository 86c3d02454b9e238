name,figure,value
converter,bench_power_from_ns,167140
converter,bench_power_to_ns,374400
converter,cell_area_um2,342591
converter,core_area_um2,2.56262e+06
converter,die_area_um2,2.60401e+06
converter,excepted_endpoints,4776
converter,exceptions,8
converter,hold_slack_ns,0.062953
converter,max_delays_ns,46
converter,period_ns,10
converter,power_mw,26.3168
converter,setup_slack_ns,1.19334
converter,synth_cells,18482
converter,timed_endpoints,15439
converter,wire_length_um,1.30424e+06
halibut,bench_pixels_per_kcycle,948.8
halibut,cell_area_um2,458943
halibut,core_area_um2,1.43257e+07
halibut,die_area_um2,1.44953e+07
halibut,excepted_endpoints,3790
halibut,exceptions,20
halibut,hold_slack_ns,0.091673
halibut,max_delays_ns,30
halibut,period_ns,10
halibut,power_mw,126.442
halibut,setup_slack_ns,2.74186
halibut,synth_cells,12302
halibut,timed_endpoints,22835
halibut,wire_length_um,3.76177e+06
