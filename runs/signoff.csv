name,figure,value
dph_top,bench_cycles,135993
dph_top,bench_frame_drain_cycles,4155
dph_top,cell_area_um2,341131
dph_top,core_area_um2,6.11416e+06
dph_top,die_area_um2,6.61272e+06
dph_top,excepted_endpoints,1616
dph_top,exceptions,31
dph_top,hold_slack_ns,0.118035
dph_top,max_delays_ns,13
dph_top,period_ns,13.333
dph_top,power_mw,85.453
dph_top,setup_slack_ns,0.534381
dph_top,synth_cells,19158
dph_top,timed_endpoints,29975
dph_top,wire_length_um,2.39587e+06
