upf_version 2.1

# SUPPLY PORTS AND NETS
# The slice has one domain. Its VDD pins are fed from the cluster's switched VDD_SW, which the
# cluster's own power intent switches and isolates.
create_supply_port VDD
create_supply_port VSS
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
create_supply_set primary -function {power VDD} -function {ground VSS}

# POWER DOMAIN
create_power_domain PD_SLICE -include_scope -supply {primary primary}

# SUPPLY STATES
add_port_state VDD -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst slice_states -supplies {VDD VSS}
add_pst_state running -pst slice_states -state {ON GROUND}
add_pst_state off -pst slice_states -state {OFF GROUND}
