source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/slice/report.tcl
read_corners {SS FF}
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_cell_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set reports $build/reports

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ELECTRICAL REPAIR
# The routed wires give more slew than this estimate: with no margin, one register input of the
# first routed slice came out at 326 ps against the Liberty's 320 ps. The 10% margin repairs to
# 288 ps here. Fanout is bounded as in the top: with the memories mapped to registers before
# synthesis, one BUFx24 drove the read queue's 108 entry selects and routed at 344 ps.
estimate_parasitics -global_routing
set_max_fanout 24 [current_design]
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# TIMING REPAIR
# The setup margin covers the step from the global-route estimate to extracted parasitics, which
# cost about 22 ps at SS on the first route. Hold inside a slice reads 4 to 6 ps worse in the cluster's
# flat timing than in the slice alone, so hold keeps 5 ps more than the tree's 15 ps. A 25 ps margin
# had added 4,101 buffers to the 4,140 of the clock tree, and global routing then failed (GRT-0232).
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin 25
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $reports/global_route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_stage global_route {SS FF}

write_db $build/8_global_route.odb
