source flow/slice/settings.tcl
source flow/common/platform.tcl
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins; the top joins them from M7. At a 5.4 um M5 pitch the
# rows of DFI output buffers along the south edge dropped 0.47% in their M1 and M2 rails, and at
# 2.7 um 0.22%, against the slice's 0.4%.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files bring VDD and VSS out as M4 bars and draw most of the slice's current. The
# core's M5 pitch crosses each bar only once or twice, which left 0.7% of drop in the vias, so
# the macros get their own M5 straps at a fifth of that pitch.
define_pdn_grid -name macros -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
source flow/common/flow_checks.tcl
check_grid {VDD VSS}

write_db $build/3_pdn.odb
