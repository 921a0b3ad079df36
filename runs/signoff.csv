name,figure,value
wb_slice,bench_drain_gbps,25.6
wb_slice,cell_area_um2,6714.18
wb_slice,core_area_um2,15633.2
wb_slice,die_area_um2,15920.8
wb_slice,excepted_endpoints,0
wb_slice,exceptions,2
wb_slice,hold_slack_ns,0.006609
wb_slice,period_ns,1.25
wb_slice,power_mw,60.4605
wb_slice,setup_slack_ns,0.013588
wb_slice,synth_cells,48050
wb_slice,timed_endpoints,25604
wb_slice,wire_length_um,386622
