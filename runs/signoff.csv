name,figure,value
isolation_engine,bench_cycles_per_event,48
isolation_engine,cell_area_um2,2.59714e+06
isolation_engine,core_area_um2,4.25909e+06
isolation_engine,die_area_um2,4.60966e+06
isolation_engine,excepted_endpoints,9720
isolation_engine,exceptions,18
isolation_engine,hold_slack_ns,0.043687
isolation_engine,max_delays_ns,6.25
isolation_engine,period_ns,6.25
isolation_engine,power_mw,135.072
isolation_engine,setup_slack_ns,0.172188
isolation_engine,synth_cells,118400
isolation_engine,timed_endpoints,134614
isolation_engine,wire_length_um,1.0152e+07
isolation_engine_1_1,bench_cycles_per_event,48
isolation_engine_1_1,cell_area_um2,2.60526e+06
isolation_engine_1_1,core_area_um2,4.25909e+06
isolation_engine_1_1,die_area_um2,4.60966e+06
isolation_engine_1_1,excepted_endpoints,9720
isolation_engine_1_1,exceptions,18
isolation_engine_1_1,hold_slack_ns,0.043688
isolation_engine_1_1,max_delays_ns,6.25
isolation_engine_1_1,period_ns,6.25
isolation_engine_1_1,power_mw,135.083
isolation_engine_1_1,setup_slack_ns,0.077843
isolation_engine_1_1,synth_cells,118452
isolation_engine_1_1,timed_endpoints,134614
isolation_engine_1_1,wire_length_um,1.01823e+07
isolation_engine_1_2,bench_cycles_per_event,48
isolation_engine_1_2,cell_area_um2,2.60541e+06
isolation_engine_1_2,core_area_um2,4.25909e+06
isolation_engine_1_2,die_area_um2,4.60966e+06
isolation_engine_1_2,excepted_endpoints,9720
isolation_engine_1_2,exceptions,18
isolation_engine_1_2,hold_slack_ns,0.043687
isolation_engine_1_2,max_delays_ns,6.25
isolation_engine_1_2,period_ns,6.25
isolation_engine_1_2,power_mw,135.083
isolation_engine_1_2,setup_slack_ns,0.17242
isolation_engine_1_2,synth_cells,118452
isolation_engine_1_2,timed_endpoints,134614
isolation_engine_1_2,wire_length_um,1.01826e+07
isolation_engine_1_3,bench_cycles_per_event,48
isolation_engine_1_3,cell_area_um2,2.64813e+06
isolation_engine_1_3,core_area_um2,4.25909e+06
isolation_engine_1_3,die_area_um2,4.60966e+06
isolation_engine_1_3,excepted_endpoints,9720
isolation_engine_1_3,exceptions,18
isolation_engine_1_3,hold_slack_ns,0.044218
isolation_engine_1_3,max_delays_ns,6.25
isolation_engine_1_3,period_ns,6.25
isolation_engine_1_3,power_mw,135.092
isolation_engine_1_3,setup_slack_ns,0.172027
isolation_engine_1_3,synth_cells,118452
isolation_engine_1_3,timed_endpoints,134614
isolation_engine_1_3,wire_length_um,1.02087e+07
isolation_engine_1_4,bench_cycles_per_event,48
isolation_engine_1_4,cell_area_um2,2.64813e+06
isolation_engine_1_4,core_area_um2,4.25909e+06
isolation_engine_1_4,die_area_um2,4.60966e+06
isolation_engine_1_4,excepted_endpoints,9708
isolation_engine_1_4,exceptions,16
isolation_engine_1_4,hold_slack_ns,0.044218
isolation_engine_1_4,max_delays_ns,6.25
isolation_engine_1_4,period_ns,6.25
isolation_engine_1_4,power_mw,135.092
isolation_engine_1_4,setup_slack_ns,0.172027
isolation_engine_1_4,synth_cells,118478
isolation_engine_1_4,timed_endpoints,134614
isolation_engine_1_4,wire_length_um,1.02095e+07
isolation_engine_eco,bench_cycles_per_event,48
isolation_engine_eco,cell_area_um2,2.60029e+06
isolation_engine_eco,core_area_um2,4.25909e+06
isolation_engine_eco,die_area_um2,4.60966e+06
isolation_engine_eco,excepted_endpoints,9720
isolation_engine_eco,exceptions,18
isolation_engine_eco,hold_slack_ns,0.043685
isolation_engine_eco,max_delays_ns,6.25
isolation_engine_eco,period_ns,6.25
isolation_engine_eco,power_mw,135.114
isolation_engine_eco,setup_slack_ns,0.171214
isolation_engine_eco,synth_cells,118400
isolation_engine_eco,timed_endpoints,134614
isolation_engine_eco,wire_length_um,1.02324e+07
isolation_engine_eco_1_1,bench_cycles_per_event,48
isolation_engine_eco_1_1,cell_area_um2,2.60948e+06
isolation_engine_eco_1_1,core_area_um2,4.25909e+06
isolation_engine_eco_1_1,die_area_um2,4.60966e+06
isolation_engine_eco_1_1,excepted_endpoints,9720
isolation_engine_eco_1_1,exceptions,18
isolation_engine_eco_1_1,hold_slack_ns,0.043685
isolation_engine_eco_1_1,max_delays_ns,6.25
isolation_engine_eco_1_1,period_ns,6.25
isolation_engine_eco_1_1,power_mw,135.128
isolation_engine_eco_1_1,setup_slack_ns,0.069685
isolation_engine_eco_1_1,synth_cells,118452
isolation_engine_eco_1_1,timed_endpoints,134614
isolation_engine_eco_1_1,wire_length_um,1.02663e+07
isolation_engine_eco_1_2,bench_cycles_per_event,48
isolation_engine_eco_1_2,cell_area_um2,2.60959e+06
isolation_engine_eco_1_2,core_area_um2,4.25909e+06
isolation_engine_eco_1_2,die_area_um2,4.60966e+06
isolation_engine_eco_1_2,excepted_endpoints,9720
isolation_engine_eco_1_2,exceptions,18
isolation_engine_eco_1_2,hold_slack_ns,0.043685
isolation_engine_eco_1_2,max_delays_ns,6.25
isolation_engine_eco_1_2,period_ns,6.25
isolation_engine_eco_1_2,power_mw,135.128
isolation_engine_eco_1_2,setup_slack_ns,0.171338
isolation_engine_eco_1_2,synth_cells,118452
isolation_engine_eco_1_2,timed_endpoints,134614
isolation_engine_eco_1_2,wire_length_um,1.02664e+07
isolation_engine_eco_1_3,bench_cycles_per_event,48
isolation_engine_eco_1_3,cell_area_um2,2.6523e+06
isolation_engine_eco_1_3,core_area_um2,4.25909e+06
isolation_engine_eco_1_3,die_area_um2,4.60966e+06
isolation_engine_eco_1_3,excepted_endpoints,9720
isolation_engine_eco_1_3,exceptions,18
isolation_engine_eco_1_3,hold_slack_ns,0.044161
isolation_engine_eco_1_3,max_delays_ns,6.25
isolation_engine_eco_1_3,period_ns,6.25
isolation_engine_eco_1_3,power_mw,135.136
isolation_engine_eco_1_3,setup_slack_ns,0.170927
isolation_engine_eco_1_3,synth_cells,118452
isolation_engine_eco_1_3,timed_endpoints,134614
isolation_engine_eco_1_3,wire_length_um,1.02925e+07
isolation_engine_eco_1_4,bench_cycles_per_event,48
isolation_engine_eco_1_4,cell_area_um2,2.6523e+06
isolation_engine_eco_1_4,core_area_um2,4.25909e+06
isolation_engine_eco_1_4,die_area_um2,4.60966e+06
isolation_engine_eco_1_4,excepted_endpoints,9708
isolation_engine_eco_1_4,exceptions,16
isolation_engine_eco_1_4,hold_slack_ns,0.044161
isolation_engine_eco_1_4,max_delays_ns,6.25
isolation_engine_eco_1_4,period_ns,6.25
isolation_engine_eco_1_4,power_mw,135.136
isolation_engine_eco_1_4,setup_slack_ns,0.170927
isolation_engine_eco_1_4,synth_cells,118478
isolation_engine_eco_1_4,timed_endpoints,134614
isolation_engine_eco_1_4,wire_length_um,1.02931e+07
