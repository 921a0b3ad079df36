source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/slice/report.tcl
read_corners {SS FF}
read_db $build/9_route.odb
set block [ord::get_db_block]
set reports $build/reports

# EXTRACTED TIMING
# Extraction cost about 45 ps of setup at SS after global routing, so the last misses are repaired
# on the routed design with its own parasitics, one SPEF for each corner.
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner SS $build/eco_before.spef
read_spef -corner FF $build/eco_before.spef
report_worst_slack -max
report_worst_slack -min

# SETUP AND SLEW REPAIR
# Only new and resized cells may move, so the rest of the routing stays as it is.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] new or resized cells"

# REROUTE
# Every net on a new or resized cell loses its wires and is routed again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
puts "eco: [dict size $nets] nets to route again"
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
# The router runs in a session of its own, since it stopped with a crash (signal 11) in pin access
# when it followed the incremental global route in this one.
write_db $build/9_eco_groute.odb
