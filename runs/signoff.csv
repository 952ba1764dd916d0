name,figure,value
luino_fba,bench_cycles,130642
luino_fba,bench_symbols_per_kcycle,1000
luino_fba,bench_window_end_ns,116857
luino_fba,bench_window_start_ns,20851
luino_fba,cell_area_um2,8960.94
luino_fba,core_area_um2,33834
luino_fba,die_area_um2,35465.1
luino_fba,excepted_endpoints,982
luino_fba,exceptions,13
luino_fba,hold_slack_ns,0.014377
luino_fba,max_delays_ns,0.941
luino_fba,period_ns,0.941
luino_fba,power_mw,85.0398
luino_fba,setup_slack_ns,0.069665
luino_fba,synth_cells,53392
luino_fba,timed_endpoints,53663
luino_fba,wire_length_um,368222
