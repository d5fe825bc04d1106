name,figure,value
collector,bench_gsps,4
collector,cell_area_um2,7917.99
collector,core_area_um2,23692.3
collector,die_area_um2,23757.4
collector,excepted_endpoints,0
collector,exceptions,2
collector,hold_slack_ns,0.002668
collector,period_ns,1
collector,power_mw,37.4599
collector,setup_slack_ns,0.025046
collector,synth_cells,57005
collector,timed_endpoints,31276
collector,wire_length_um,335127
