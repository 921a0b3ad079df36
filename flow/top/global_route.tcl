source flow/top/libraries.tcl
source flow/top/report.tcl
read_slice_corners {SS FF}
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc flow/top/func.sdc
# Scan enable and test mode are left free in the flow, so that their nets are buffered and the shift
# paths are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $build/reports

# HOLD REPAIR
# Hold is repaired with the global route's margin before routing. With parasitics from global
# routing, hold repair routed the changed nets again after every buffer (updateDirtyRoutes under
# makeHoldDelay), and 2,320 endpoints ran for over 45 minutes; on placement parasitics after the
# global route, the detailed placement of its buffers inside an incremental route crashed
# (signal 11 in GlobalRouter::addDirtyNet). Hold paths are short, so placement parasitics serve.
estimate_parasitics -placement
repair_hold 10
detailed_placement

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ELECTRICAL REPAIR
# The slices' views carry no slew limit, so the Liberty's 320 ps and the fanout bound of detailed
# placement are set on the design here too. Without them the global route left the scan input nets
# to slice 7, which the router takes round the slices, at 635 ps of slew (-88 ps of setup at SS).
set_max_fanout 24 [current_design]
set_max_transition 320 [current_design]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# TIMING REPAIR
# The setup margin covers the step from the global-route estimate to extracted parasitics, as in the
# slice.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin 25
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
