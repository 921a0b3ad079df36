source flow/slice/settings.tcl
source flow/common/platform.tcl
read_db $build/8_global_route.odb
set reports $build/reports

# FILL
# Filler and decap cells go in ahead of the router, so that it sees the decaps' M1 shapes.
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
check_placement -verbose

# SUPPLY PINS
# Clock, repair and filler cells came after the grid was built.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} { error "some nets are left unrouted" }
report_design_area

write_db $build/9_route.odb
