name,figure,value
vgb_part,bench_drain_cycles_per_tile,63
vgb_part,bench_events_per_kcycle,1996
vgb_part,cell_area_um2,5952.18
vgb_part,core_area_um2,17915.9
vgb_part,die_area_um2,19091.6
vgb_part,excepted_endpoints,0
vgb_part,exceptions,4
vgb_part,hold_slack_ns,0.010033
vgb_part,period_ns,0.714
vgb_part,power_mw,54.6166
vgb_part,setup_slack_ns,0.026031
vgb_part,synth_cells,34159
vgb_part,timed_endpoints,35490
vgb_part,wire_length_um,237785
vgb_top,bench_drain_cycles_per_tile,63
vgb_top,bench_events_per_kcycle,1996
vgb_top,cell_area_um2,5275.36
vgb_top,core_area_um2,177055
vgb_top,die_area_um2,177634
vgb_top,excepted_endpoints,32
vgb_top,exceptions,8
vgb_top,hold_slack_ns,0.012634
vgb_top,max_delays_ns,0.714
vgb_top,period_ns,0.714
vgb_top,power_mw,459.725
vgb_top,setup_slack_ns,0.001602
vgb_top,synth_cells,25940
vgb_top,timed_endpoints,29818
vgb_top,wire_length_um,323587
