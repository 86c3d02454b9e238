name,figure,value
converter,bench_power_from_ns,167140
converter,bench_power_to_ns,374400
converter,cell_area_um2,338676
converter,core_area_um2,2.56262e+06
converter,die_area_um2,2.60401e+06
converter,excepted_endpoints,4744
converter,exceptions,8
converter,hold_slack_ns,0.053313
converter,max_delays_ns,46
converter,period_ns,10
converter,power_mw,50.6214
converter,setup_slack_ns,1.17
converter,synth_cells,18375
converter,timed_endpoints,15375
converter,wire_length_um,1.28607e+06
halibut,bench_pixels_per_kcycle,948.8
halibut,cell_area_um2,445134
halibut,core_area_um2,1.43257e+07
halibut,die_area_um2,1.44953e+07
halibut,excepted_endpoints,3774
halibut,exceptions,20
halibut,hold_slack_ns,0.097902
halibut,max_delays_ns,30
halibut,period_ns,10
halibut,power_mw,223.431
halibut,setup_slack_ns,1.47955
halibut,synth_cells,12274
halibut,timed_endpoints,22811
halibut,wire_length_um,3.7287e+06
halibut_1_1,bench_pixels_per_kcycle,948.8
halibut_1_1,cell_area_um2,447685
halibut_1_1,core_area_um2,1.43257e+07
halibut_1_1,die_area_um2,1.44953e+07
halibut_1_1,excepted_endpoints,3786
halibut_1_1,exceptions,20
halibut_1_1,hold_slack_ns,0.097712
halibut_1_1,max_delays_ns,30
halibut_1_1,period_ns,10
halibut_1_1,power_mw,223.451
halibut_1_1,setup_slack_ns,1.43969
halibut_1_1,synth_cells,12302
halibut_1_1,timed_endpoints,22833
halibut_1_1,wire_length_um,3.76554e+06
