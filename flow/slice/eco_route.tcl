source flow/slice/settings.tcl
source flow/common/platform.tcl
read_db $build/9_eco_groute.odb
set reports $build/reports

# DETAILED ROUTE
# Only the nets whose wires the ECO removed are unrouted.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
if {![design_is_routed]} { error "some nets are left unrouted" }

write_db $build/9_eco.odb
