name,figure,value
blustery_det,bench_gsps,16
blustery_det,cell_area_um2,3887.99
blustery_det,core_area_um2,184885
blustery_det,die_area_um2,185879
blustery_det,excepted_endpoints,352
blustery_det,exceptions,14
blustery_det,hold_slack_ns,0.006457
blustery_det,max_delays_ns,1
blustery_det,period_ns,1
blustery_det,power_mw,175.28
blustery_det,setup_slack_ns,0.01775
blustery_det,synth_cells,19439
blustery_det,timed_endpoints,21428
blustery_det,wire_length_um,382007
blustery_det_eco,bench_gsps,16
blustery_det_eco,cell_area_um2,3893.6
blustery_det_eco,core_area_um2,184885
blustery_det_eco,die_area_um2,185879
blustery_det_eco,excepted_endpoints,352
blustery_det_eco,exceptions,14
blustery_det_eco,hold_slack_ns,0.007989
blustery_det_eco,max_delays_ns,1
blustery_det_eco,period_ns,1
blustery_det_eco,power_mw,177.917
blustery_det_eco,setup_slack_ns,0.013825
blustery_det_eco,synth_cells,19439
blustery_det_eco,timed_endpoints,21428
blustery_det_eco,wire_length_um,382051
collector,bench_gsps,4
collector,cell_area_um2,7916.69
collector,core_area_um2,23692.3
collector,die_area_um2,23757.4
collector,excepted_endpoints,0
collector,exceptions,2
collector,hold_slack_ns,0.002712
collector,period_ns,1
collector,power_mw,37.4229
collector,setup_slack_ns,0.022688
collector,synth_cells,57005
collector,timed_endpoints,31276
collector,wire_length_um,335068
collector_eco,bench_gsps,4
collector_eco,cell_area_um2,8285
collector_eco,core_area_um2,23692.3
collector_eco,die_area_um2,23757.4
collector_eco,excepted_endpoints,0
collector_eco,exceptions,2
collector_eco,hold_slack_ns,0.002872
collector_eco,period_ns,1
collector_eco,power_mw,38.0805
collector_eco,setup_slack_ns,0.015538
collector_eco,synth_cells,57857
collector_eco,timed_endpoints,32588
collector_eco,wire_length_um,358372
