name,figure,value
wb_slice,bench_drain_gbps,25.6
wb_slice,cell_area_um2,6627.15
wb_slice,core_area_um2,15633.2
wb_slice,die_area_um2,15920.8
wb_slice,excepted_endpoints,0
wb_slice,exceptions,2
wb_slice,hold_slack_ns,0.008323
wb_slice,period_ns,1.25
wb_slice,power_mw,60.1829
wb_slice,setup_slack_ns,0.010141
wb_slice,synth_cells,45017
wb_slice,timed_endpoints,25596
wb_slice,wire_length_um,390119
