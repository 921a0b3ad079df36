name,figure,value
kunzite_wb,bench_drain_end_ns,1465.6
kunzite_wb,bench_drain_gbps,25.6
kunzite_wb,bench_drain_start_ns,1391.9
kunzite_wb,bench_stream_beats_per_cycle,1
kunzite_wb,cell_area_um2,14334.7
kunzite_wb,core_area_um2,240426
kunzite_wb,die_area_um2,240879
kunzite_wb,excepted_endpoints,936
kunzite_wb,exceptions,17
kunzite_wb,hold_slack_ns,0.003301
kunzite_wb,max_delays_ns,1.25
kunzite_wb,period_ns,1.25
kunzite_wb,power_mw,342.991
kunzite_wb,setup_slack_ns,-0.016407
kunzite_wb,synth_cells,57320
kunzite_wb,timed_endpoints,119321
kunzite_wb,wire_length_um,1.76161e+06
wb_slice,bench_drain_gbps,25.6
wb_slice,cell_area_um2,6839.52
wb_slice,core_area_um2,15633.2
wb_slice,die_area_um2,15920.8
wb_slice,excepted_endpoints,0
wb_slice,exceptions,2
wb_slice,hold_slack_ns,0.008733
wb_slice,period_ns,1.25
wb_slice,power_mw,60.5423
wb_slice,setup_slack_ns,0.011396
wb_slice,synth_cells,46381
wb_slice,timed_endpoints,25750
wb_slice,wire_length_um,412151
