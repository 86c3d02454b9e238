name,figure,value
converter,bench_power_from_ns,167140
converter,bench_power_to_ns,374400
converter,cell_area_um2,354915
converter,core_area_um2,2.56262e+06
converter,die_area_um2,2.60401e+06
converter,excepted_endpoints,5076
converter,exceptions,9
converter,hold_slack_ns,0.076592
converter,max_delays_ns,46
converter,period_ns,10
converter,power_mw,26.9669
converter,setup_slack_ns,1.22144
converter,synth_cells,18581
converter,timed_endpoints,16144
converter,wire_length_um,1.30818e+06
converter_125,bench_power_from_ns,133752
converter_125,bench_power_to_ns,299560
converter_125,cell_area_um2,354915
converter_125,core_area_um2,2.56262e+06
converter_125,die_area_um2,2.60401e+06
converter_125,excepted_endpoints,5076
converter_125,exceptions,9
converter_125,hold_slack_ns,0.076592
converter_125,max_delays_ns,44
converter_125,period_ns,8
converter_125,power_mw,33.7068
converter_125,setup_slack_ns,0.22332
converter_125,synth_cells,18581
converter_125,timed_endpoints,16144
converter_125,wire_length_um,1.30818e+06
halibut,bench_pixels_per_kcycle,947.2
halibut,cell_area_um2,472722
halibut,core_area_um2,1.43257e+07
halibut,die_area_um2,1.44953e+07
halibut,excepted_endpoints,3922
halibut,exceptions,21
halibut,hold_slack_ns,0.109979
halibut,max_delays_ns,30
halibut,period_ns,10
halibut,power_mw,128.928
halibut,setup_slack_ns,0.684414
halibut,synth_cells,12476
halibut,timed_endpoints,22862
halibut,wire_length_um,3.83307e+06
halibut_125,bench_pixels_per_kcycle,946.8
halibut_125,cell_area_um2,472722
halibut_125,core_area_um2,1.43257e+07
halibut_125,die_area_um2,1.44953e+07
halibut_125,excepted_endpoints,3922
halibut_125,exceptions,21
halibut_125,hold_slack_ns,0.109979
halibut_125,max_delays_ns,38
halibut_125,period_ns,8
halibut_125,power_mw,161.118
halibut_125,setup_slack_ns,0.684414
halibut_125,synth_cells,12476
halibut_125,timed_endpoints,22862
halibut_125,wire_length_um,3.83307e+06
