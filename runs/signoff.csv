name,figure,value
dph_dc_exclude,bench_cycles,136020
dph_dc_exclude,bench_frame_drain_cycles,4155
dph_dc_exclude,cell_area_um2,363693
dph_dc_exclude,core_area_um2,6.11424e+06
dph_dc_exclude,die_area_um2,6.19326e+06
dph_dc_exclude,excepted_endpoints,1620
dph_dc_exclude,exceptions,31
dph_dc_exclude,hold_slack_ns,0.10518
dph_dc_exclude,max_delays_ns,13
dph_dc_exclude,period_ns,13.333
dph_dc_exclude,power_mw,86.0799
dph_dc_exclude,setup_slack_ns,1.03429
dph_dc_exclude,synth_cells,18909
dph_dc_exclude,timed_endpoints,31913
dph_dc_exclude,wire_length_um,3.11801e+06
dph_top,bench_cycles,135993
dph_top,bench_frame_drain_cycles,4155
dph_top,cell_area_um2,362740
dph_top,core_area_um2,6.11424e+06
dph_top,die_area_um2,6.19326e+06
dph_top,excepted_endpoints,1616
dph_top,exceptions,31
dph_top,hold_slack_ns,0.10518
dph_top,max_delays_ns,13
dph_top,period_ns,13.333
dph_top,power_mw,86.0623
dph_top,setup_slack_ns,1.03367
dph_top,synth_cells,19158
dph_top,timed_endpoints,31903
dph_top,wire_length_um,3.07129e+06
