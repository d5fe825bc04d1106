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
collector,cell_area_um2,7917.7
collector,core_area_um2,23665.6
collector,die_area_um2,23730.6
collector,excepted_endpoints,0
collector,exceptions,2
collector,hold_slack_ns,0.002913
collector,period_ns,1
collector,power_mw,37.5568
collector,setup_slack_ns,0.020594
collector,synth_cells,56409
collector,timed_endpoints,31340
collector,wire_length_um,336593
collector_eco,bench_gsps,4
collector_eco,cell_area_um2,8298.06
collector_eco,core_area_um2,23665.6
collector_eco,die_area_um2,23730.6
collector_eco,excepted_endpoints,0
collector_eco,exceptions,2
collector_eco,hold_slack_ns,0.002342
collector_eco,period_ns,1
collector_eco,power_mw,38.2867
collector_eco,setup_slack_ns,0.014879
collector_eco,synth_cells,58003
collector_eco,timed_endpoints,32652
collector_eco,wire_length_um,363112
