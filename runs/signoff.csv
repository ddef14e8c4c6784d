name,figure,value
dph_irq_eco,bench_cycles,136020
dph_irq_eco,bench_frame_drain_cycles,4155
dph_irq_eco,cell_area_um2,361609
dph_irq_eco,core_area_um2,6.11424e+06
dph_irq_eco,die_area_um2,6.19326e+06
dph_irq_eco,excepted_endpoints,1620
dph_irq_eco,exceptions,31
dph_irq_eco,hold_slack_ns,0.101335
dph_irq_eco,max_delays_ns,13
dph_irq_eco,period_ns,13.333
dph_irq_eco,power_mw,85.3807
dph_irq_eco,setup_slack_ns,0.694735
dph_irq_eco,synth_cells,18965
dph_irq_eco,timed_endpoints,32106
dph_irq_eco,wire_length_um,2.80635e+06
dph_top,bench_cycles,136020
dph_top,bench_frame_drain_cycles,4155
dph_top,cell_area_um2,361609
dph_top,core_area_um2,6.11424e+06
dph_top,die_area_um2,6.19326e+06
dph_top,excepted_endpoints,1620
dph_top,exceptions,31
dph_top,hold_slack_ns,0.101335
dph_top,max_delays_ns,13
dph_top,period_ns,13.333
dph_top,power_mw,85.3793
dph_top,setup_slack_ns,0.694735
dph_top,synth_cells,18924
dph_top,timed_endpoints,32104
dph_top,wire_length_um,2.80611e+06
