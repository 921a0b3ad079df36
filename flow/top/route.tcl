source flow/top/libraries.tcl
read_db $build/8_global_route.odb
set block [ord::get_db_block]
set reports $build/reports

# DETAILED ROUTE
# Filler and decap cells go in after the route and its ECO. Placed before it, the 382,286 of them
# cost the router 5 minutes of pin access and 3.7 GB of memory and changed its first pass by under
# 1% (40,347 violations against 40,223 without them).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} { error "some nets are left unrouted" }
report_design_area

write_db $build/9_route.odb
