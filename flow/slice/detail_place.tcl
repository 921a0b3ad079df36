source flow/slice/settings.tcl
source flow/common/platform.tcl
read_corners SS
read_db $build/5_global_place.odb
read_sdc flow/slice/func.sdc
# The flow leaves scan enable free, so that its net is buffered and the shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
set_cell_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# LEGALIZE
# The half-density strips at the macro pins only steer global placement. The legalizer would take them
# as full blockages and empty them, so they are removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded -digits 1 > $reports/placed_setup.rpt
report_tns -digits 1 > $reports/placed_summary.rpt
report_wns -digits 1 >> $reports/placed_summary.rpt
report_worst_slack -min -digits 1 >> $reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/placed_summary.rpt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set summary [open $reports/placed_summary.rpt a]
puts $summary [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

write_db $build/6_detail_place.odb
