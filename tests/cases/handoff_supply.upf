# The slice's power intent with the cluster's name for the switched rail. The slice's abstract has
# only VDD and VSS, so the read-back must refuse the supply port.
upf_version 2.1

create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set primary -function {power VDD_SW} -function {ground VSS}
create_power_domain PD_SLICE -include_scope -supply {primary primary}
