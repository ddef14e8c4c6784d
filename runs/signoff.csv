name,figure,value
dph_top,bench_cycles,136018
dph_top,bench_frame_drain_cycles,4156
dph_top,cell_area_um2,377322
dph_top,core_area_um2,6.11424e+06
dph_top,die_area_um2,6.19326e+06
dph_top,excepted_endpoints,1620
dph_top,exceptions,31
dph_top,hold_slack_ns,0.087359
dph_top,max_delays_ns,9.5
dph_top,period_ns,13.333
dph_top,power_mw,85.5352
dph_top,setup_slack_ns,2.32731
dph_top,synth_cells,21209
dph_top,timed_endpoints,32154
dph_top,wire_length_um,2.87421e+06
dph_top_100,bench_cycles,136265
dph_top_100,bench_frame_drain_cycles,4158
dph_top_100,cell_area_um2,377322
dph_top_100,core_area_um2,6.11424e+06
dph_top_100,die_area_um2,6.19326e+06
dph_top_100,excepted_endpoints,1620
dph_top_100,exceptions,31
dph_top_100,hold_slack_ns,0.087359
dph_top_100,max_delays_ns,9.5
dph_top_100,period_ns,10
dph_top_100,power_mw,114.145
dph_top_100,setup_slack_ns,0.027142
dph_top_100,synth_cells,21209
dph_top_100,timed_endpoints,32154
dph_top_100,wire_length_um,2.87421e+06
