source flow/slice/settings.tcl
source flow/common/platform.tcl
read_corners SS
read_db $build/4_scan.odb
read_sdc flow/slice/func.sdc

# CONSTRAINTS
# check_setup returns 0 once it has reported a fault, such as an unconstrained endpoint.
if {![check_setup -verbose]} { error "the constraints leave faults" }

# The flow leaves scan enable free, so that its net is buffered and the shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
set_cell_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# PORT BUFFERS
remove_buffers
buffer_ports

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
report_design_area
report_worst_slack -max
report_tns

# FLOW CHECKS
# Cells added by scan and repair join the supplies here.
source flow/common/flow_checks.tcl
global_connect
check_macros
check_supply_pins

write_db $build/5_global_place.odb
