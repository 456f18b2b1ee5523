name,figure,value
ire_slice,bench_tile_cycles,10005
ire_slice,cell_area_um2,5950.74
ire_slice,core_area_um2,19534.3
ire_slice,die_area_um2,20160
ire_slice,excepted_endpoints,0
ire_slice,exceptions,2
ire_slice,hold_slack_ns,0.011983
ire_slice,period_ns,0.8928
ire_slice,power_mw,56.4587
ire_slice,setup_slack_ns,0.026261
ire_slice,synth_cells,41898
ire_slice,timed_endpoints,15174
ire_slice,wire_length_um,201178
