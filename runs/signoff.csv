name,figure,value
converter,bench_power_from_ns,167140
converter,bench_power_to_ns,374400
converter,cell_area_um2,353469
converter,core_area_um2,2.56262e+06
converter,die_area_um2,2.60401e+06
converter,excepted_endpoints,4860
converter,exceptions,9
converter,hold_slack_ns,0.063302
converter,max_delays_ns,46
converter,period_ns,10
converter,power_mw,26.7358
converter,setup_slack_ns,1.27226
converter,synth_cells,18482
converter,timed_endpoints,15503
converter,wire_length_um,1.32841e+06
halibut,bench_pixels_per_kcycle,948.8
halibut,cell_area_um2,469489
halibut,core_area_um2,1.43257e+07
halibut,die_area_um2,1.44953e+07
halibut,excepted_endpoints,3862
halibut,exceptions,21
halibut,hold_slack_ns,0.091619
halibut,max_delays_ns,30
halibut,period_ns,10
halibut,power_mw,128.471
halibut,setup_slack_ns,2.47453
halibut,synth_cells,12322
halibut,timed_endpoints,22893
halibut,wire_length_um,3.80093e+06
halibut_2_3,bench_pixels_per_kcycle,948.8
halibut_2_3,cell_area_um2,469489
halibut_2_3,core_area_um2,1.43257e+07
halibut_2_3,die_area_um2,1.44953e+07
halibut_2_3,excepted_endpoints,3862
halibut_2_3,exceptions,21
halibut_2_3,hold_slack_ns,0.09176
halibut_2_3,max_delays_ns,30
halibut_2_3,period_ns,10
halibut_2_3,power_mw,128.477
halibut_2_3,setup_slack_ns,2.47449
halibut_2_3,synth_cells,12316
halibut_2_3,timed_endpoints,22902
halibut_2_3,wire_length_um,3.81162e+06
