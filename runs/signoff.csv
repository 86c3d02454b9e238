name,figure,value
converter,bench_power_from_ns,167140
converter,bench_power_to_ns,374400
converter,cell_area_um2,351877
converter,core_area_um2,2.56262e+06
converter,die_area_um2,2.60401e+06
converter,excepted_endpoints,4860
converter,exceptions,8
converter,hold_slack_ns,0.072631
converter,max_delays_ns,46
converter,period_ns,10
converter,power_mw,26.8818
converter,setup_slack_ns,1.29174
converter,synth_cells,18482
converter,timed_endpoints,15607
converter,wire_length_um,1.32596e+06
halibut,bench_pixels_per_kcycle,948.8
halibut,cell_area_um2,461623
halibut,core_area_um2,1.43257e+07
halibut,die_area_um2,1.44953e+07
halibut,excepted_endpoints,3858
halibut,exceptions,20
halibut,hold_slack_ns,0.099425
halibut,max_delays_ns,30
halibut,period_ns,10
halibut,power_mw,129.297
halibut,setup_slack_ns,1.91432
halibut,synth_cells,12322
halibut,timed_endpoints,22977
halibut,wire_length_um,3.79086e+06
