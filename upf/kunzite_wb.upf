upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_TOP -include_scope -supply {primary always_on}
create_power_domain PD_SLICES -supply {primary switched} \
    -elements {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# SUPPLY STATES
# VDD_SW is switched off outside the package in socket deep self-refresh, so the block holds no switch.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}

create_pst cluster_states -supplies {VDD VDD_SW VSS}
add_pst_state running -pst cluster_states -state {ON ON GROUND}
add_pst_state slices_off -pst cluster_states -state {ON OFF GROUND}

# ISOLATION
# The clamps are ordinary AND and OR gates written in the RTL and supplied by VDD, so no isolation
# cell is to be inserted. Each slice has two clamp groups with a register each: u_iso_clamp in the
# strip for the DFI and read issue outputs, and u_iso_handshake north of the slice for the rest.
# test_mode overrides the enable inside each group so that scan reaches the slices.
foreach slice {0 1 2 3 4 5 6 7} {
    set_isolation slice${slice}_dfi_low -domain PD_SLICES -clamp_value 0 \
        -elements [lmap port {dfi_address dfi_wrdata_en dfi_wrdata dfi_rddata_en rtag_valid rtag_tag rtag_port} {
            string cat u_slice$slice/$port
        }] \
        -isolation_supply always_on -location parent \
        -isolation_signal u_iso_clamp$slice/isolate_q -isolation_sense high
    set_isolation slice${slice}_chip_select_high -domain PD_SLICES -elements u_slice$slice/dfi_cs_n \
        -clamp_value 1 -isolation_supply always_on -location parent \
        -isolation_signal u_iso_clamp$slice/isolate_q -isolation_sense high
    set_isolation slice${slice}_handshake_low -domain PD_SLICES -clamp_value 0 \
        -elements [lmap port {req_ready wr_credit pwr_state pwr_idle scan_out} {
            string cat u_slice$slice/$port
        }] \
        -isolation_supply always_on -location parent \
        -isolation_signal u_iso_handshake$slice/isolate_q -isolation_sense high
}

# The slices' inputs come from VDD logic and need no isolation, and both rails share one voltage.
set_isolation slice_inputs -domain PD_SLICES -applies_to inputs -no_isolation
set_level_shifter slice_boundary -domain PD_SLICES -applies_to both -no_shift
