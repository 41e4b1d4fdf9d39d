name,figure,value
ime_engine,bench_ctu_cycles,3703
ime_engine,cell_area_um2,7258.2
ime_engine,core_area_um2,25007.6
ime_engine,die_area_um2,25698.1
ime_engine,excepted_endpoints,0
ime_engine,exceptions,4
ime_engine,hold_slack_ns,0.009259
ime_engine,period_ns,0.943
ime_engine,power_mw,58.7282
ime_engine,setup_slack_ns,0.002779
ime_engine,synth_cells,42470
ime_engine,timed_endpoints,51702
ime_engine,wire_length_um,370979
wendover_ime,bench_ctu_cycles,3703
wendover_ime,cell_area_um2,9253.61
wendover_ime,core_area_um2,513644
wendover_ime,die_area_um2,520524
wendover_ime,excepted_endpoints,9165
wendover_ime,exceptions,29
wendover_ime,hold_slack_ns,-0.038447
wendover_ime,max_delays_ns,4.693
wendover_ime,period_ns,0.943
wendover_ime,power_mw,496.978
wendover_ime,setup_slack_ns,-0.049111
wendover_ime,synth_cells,33375
wendover_ime,timed_endpoints,65468
wendover_ime,wire_length_um,1.54973e+06
