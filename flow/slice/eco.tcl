source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/slice/report.tcl
read_corners {SS FF}
read_db $build/9_route.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
# Extraction cost about 45 ps of setup at SS after global routing, so the last misses are repaired
# on the routed design with its own parasitics, one SPEF for each corner.
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner SS $build/eco.spef
read_spef -corner FF $build/eco.spef
report_worst_slack -max
report_worst_slack -min

# THRESHOLD SWAPS
# Only cells of another threshold take the place of a cell. They share its outline and pins, so the
# routing stays as it is. Moves that change the wires stopped the router in a second session
# (signal 11 in pin access, then 826,942 markers from a fresh session). In this session the timing
# repair drives the global router, which takes the wires off every net on a swapped cell, so the
# swaps are only chosen here and written out, and a fresh session applies them to the routed
# database.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10

# SLEW SWAPS
# The driver of a pin over the slew limit on the routed wires takes the SLVT cell of its outline.
# The fanout repair of global routing left BUFx2 buffers driving 24 read queue selects each, at up
# to 337 ps on the routed wires.
set max_slew_report $build/reports/eco_slew.rpt
report_check_types -max_slew -violators > $max_slew_report
set report [open $max_slew_report]
set slew_drivers {}
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
    if {$driver ne ""} { dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1 }
}
close $report
foreach name [dict keys $slew_drivers] {
    set inst [$block findInst $name]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster ne "NULL"} { $inst swapMaster $faster }
}
puts "eco: [dict size $slew_drivers] drivers of pins over the slew limit"
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
set swaps [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "the ECO added $name" }
    set new [[$inst getMaster] getName]
    if {$new ne [dict get $before $name]} { puts $swaps [list $name $new] }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} { error "the ECO removed cells" }
