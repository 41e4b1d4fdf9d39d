name,figure,value
ime_engine,bench_ctu_cycles,3703
ime_engine,cell_area_um2,7202.67
ime_engine,core_area_um2,27522.4
ime_engine,die_area_um2,28247.4
ime_engine,excepted_endpoints,0
ime_engine,exceptions,4
ime_engine,hold_slack_ns,0.008931
ime_engine,period_ns,0.943
ime_engine,power_mw,58.148
ime_engine,setup_slack_ns,0.000627
ime_engine,synth_cells,42470
ime_engine,timed_endpoints,51702
ime_engine,wire_length_um,355094
