source flow/top/libraries.tcl
read_slice_corners SS
read_db $build/5_global_place.odb
read_sdc flow/top/func.sdc
# Scan enable and test mode are left free in the flow, so that their nets are buffered and the shift
# paths are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PLANNED CLOCK ARRIVALS
# Until the tree is built, the top's registers are clocked as late as the slices' own registers,
# which the slices' views already count after their clock pins, as the clock plan balances them.
set_clock_latency $slice_insertion [get_clocks ctl_clk]
set_clock_latency 0 [get_pins u_slice*/ctl_clk]
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# RAIL SYNCHRONISER
# The placer pulls the pwr_rail_good synchroniser to its pin on the west edge, about 120 um from the
# sequencer, and the clock tree then gives it a leaf of its own, shared with four sequencer and
# configuration registers, that arrives about 110 ps after the top's mean at SS. The input is
# asynchronous under a 1,250 ps bound, so the synchroniser stands with the sequencer's registers
# and the pin's wire runs to it.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_power_seq/* $name] || [string match u_power_seq/u_sync_rail_good/* $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set sequencer_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set sequencer_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
foreach inst [$block getInsts] {
    if {[string match u_power_seq/u_sync_rail_good/* [$inst getName]]} { $inst setLocation $sequencer_x $sequencer_y }
}
puts "rail synchroniser moved to [ord::dbu_to_microns $sequencer_x], [ord::dbu_to_microns $sequencer_y] um"

# ELECTRICAL REPAIR
# Each strip's isolation register drives about 400 clamps along the strip, and repair by slew alone
# buffers such a net as one chain along its route, so a fanout bound makes it build a tree. The
# slices' views carry no slew limit, so the Liberty's 320 ps is set on the design, or the long
# configuration nets into the slice pins are never repaired. A second pass mends the nets that the
# fanout repair itself creates.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
set_max_transition 320 [current_design]
set before_repair [instance_names]
repair_design -max_wire_length 200
repair_design -max_wire_length 200
report_check_types -max_slew -max_capacitance -max_fanout -violators

# LEGALISATION
# The legaliser keeps every other cell out of a region, and the regions are full once repair has sized
# and buffered their members (DPL-0036 on 296 cells). Global placement has already put the members in
# place, so the regions are dropped before legalisation.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
lift_off_slices $before_repair
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
set before_repair [instance_names]
repair_timing -setup
lift_off_slices $before_repair
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_detail_place.odb

# REPORTS
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $reports/6_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

# FUNCTIONAL MODE
# Repair above leaves scan_en and test_mode free, so that shift paths are repaired too. The placed
# figure is read as sign-off reads the functional mode, with both held at 0.
read_sdc flow/top/func.sdc
set_clock_latency $slice_insertion [get_clocks ctl_clk]
set_clock_latency 0 [get_pins u_slice*/ctl_clk]
estimate_parasitics -placement
puts "functional mode:"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_func_setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_func_setup_ends.rpt
