name,figure,value
ire_project,bench_tile_cycles,10005
ire_project,cell_area_um2,10024.6
ire_project,core_area_um2,29749.1
ire_project,die_area_um2,30544
ire_project,excepted_endpoints,0
ire_project,exceptions,1
ire_project,hold_slack_ns,0.002234
ire_project,period_ns,0.8928
ire_project,power_mw,56.0145
ire_project,setup_slack_ns,0.033439
ire_project,synth_cells,61344
ire_project,timed_endpoints,36024
ire_project,wire_length_um,329034
ire_project_a1,bench_tile_cycles,10009
ire_project_a1,cell_area_um2,10024.6
ire_project_a1,core_area_um2,29749.1
ire_project_a1,die_area_um2,30544
ire_project_a1,excepted_endpoints,0
ire_project_a1,exceptions,1
ire_project_a1,hold_slack_ns,0.002244
ire_project_a1,period_ns,0.8928
ire_project_a1,power_mw,56.0128
ire_project_a1,setup_slack_ns,0.02722
ire_project_a1,synth_cells,61580
ire_project_a1,timed_endpoints,36028
ire_project_a1,wire_length_um,329136
ire_slice,bench_tile_cycles,10005
ire_slice,cell_area_um2,5950.74
ire_slice,core_area_um2,19534.3
ire_slice,die_area_um2,20160
ire_slice,excepted_endpoints,0
ire_slice,exceptions,1
ire_slice,hold_slack_ns,0.007395
ire_slice,period_ns,0.8928
ire_slice,power_mw,56.4587
ire_slice,setup_slack_ns,0.01591
ire_slice,synth_cells,41898
ire_slice,timed_endpoints,18839
ire_slice,wire_length_um,201178
ire_slice_a1,bench_tile_cycles,10009
ire_slice_a1,cell_area_um2,5898.27
ire_slice_a1,core_area_um2,19534.3
ire_slice_a1,die_area_um2,20160
ire_slice_a1,excepted_endpoints,0
ire_slice_a1,exceptions,1
ire_slice_a1,hold_slack_ns,0.007328
ire_slice_a1,period_ns,0.8928
ire_slice_a1,power_mw,56.7418
ire_slice_a1,setup_slack_ns,-0.264101
ire_slice_a1,synth_cells,42030
ire_slice_a1,timed_endpoints,18839
ire_slice_a1,wire_length_um,204090
ire_top,bench_tile_cycles,10005
ire_top,cell_area_um2,3506.9
ire_top,core_area_um2,146320
ire_top,die_area_um2,159310
ire_top,excepted_endpoints,7792
ire_top,exceptions,13
ire_top,hold_slack_ns,0.008225
ire_top,max_delays_ns,17.7784
ire_top,period_ns,0.8928
ire_top,power_mw,312.455
ire_top,setup_slack_ns,0.014971
ire_top,synth_cells,14225
ire_top,timed_endpoints,22662
ire_top,wire_length_um,376125
ire_top_a1,bench_tile_cycles,10009
ire_top_a1,cell_area_um2,3506.9
ire_top_a1,core_area_um2,146320
ire_top_a1,die_area_um2,159310
ire_top_a1,excepted_endpoints,7796
ire_top_a1,exceptions,15
ire_top_a1,hold_slack_ns,0.008225
ire_top_a1,max_delays_ns,17.7784
ire_top_a1,period_ns,0.8928
ire_top_a1,power_mw,312.422
ire_top_a1,setup_slack_ns,0.01497
ire_top_a1,synth_cells,14302
ire_top_a1,timed_endpoints,22666
ire_top_a1,wire_length_um,376191
