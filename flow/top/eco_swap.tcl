source flow/top/libraries.tcl
source flow/top/report.tcl
set mode $::env(ECO_MODE)
set block_db $build/9_eco.odb
set swaps_file $build/eco_swaps.txt

# THRESHOLD SWAPS ON THE ROUTED TOP
# The ECO's whole second route changes every wire, so the timing of its result is read again on
# its own extracted wires, and the last setup and slew misses are repaired by threshold swaps alone.
# A cell of another threshold shares its cell's outline and pins, so no wire moves and no routing is
# needed. As in the slice's ECO, the timing repair drives the global router, which takes the wires
# off every net on a swapped cell, so the swaps are chosen in one session ("choose") and applied to
# the routed database in a fresh one ("apply").
# Verilog and SPEF keep nets and instances in one name space, and the clock tree stage gave some
# buffers the name of another buffer's net (south_tree16168 is both). Read back from the SPEF, such a
# net's nodes were taken for pins of the buffer (1,000 warnings STA-1652 in the ECO's sessions), and
# its wire was lost. Those buffers are renamed first here, in both sessions, as the final stage does.
proc rename_clock_cells {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            $inst rename ${name}_cell
            incr renamed
        }
    }
    puts "eco swap: renamed $renamed instances that shared a net's name"
}

if {$mode eq "choose"} {
    read_slice_corners {SS FF}
    read_db $block_db
    set block [ord::get_db_block]
    rename_clock_cells $block
    set_cell_use
    set_wire_parasitics
    set_routing_layers -signal M2-M7 -clock M4-M7

    # The functional constraints as the sign-off reads them, scan enable and test mode held at 0,
    # on the routed wires extracted again after the renaming.
    set ::clock_tree_built 1
    read_sdc flow/top/func.sdc
    set_propagated_clock [all_clocks]
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/eco_swap.spef
    foreach corner {SS FF} { read_spef -corner $corner $build/eco_swap.spef }
    set_max_transition 320 [current_design]
    puts "eco swap: before"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin 10

    # The swap sequence can also size a cell up, which would move pins under the routed wires, so
    # those cells take back their own master.
    set sized 0
    foreach inst [$block getInsts] {
        set old [[ord::get_db] findMaster [dict get $before [$inst getName]]]
        set master [$inst getMaster]
        if {$master eq $old} continue
        if {[$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]} continue
        $inst swapMaster $old
        incr sized
    }
    puts "eco swap: $sized resized cells kept at their own size"

    # The driver of each pin over the slew limit takes the SLVT cell of its outline.
    set slew_report $build/reports/eco_swap_slew.rpt
    report_check_types -max_slew -violators > $slew_report
    set report [open $slew_report]
    set slew_drivers {}
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
        if {$driver ne ""} { dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1 }
    }
    close $report
    set slew_swaps 0
    foreach name [dict keys $slew_drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL"} { $inst swapMaster $faster; incr slew_swaps }
    }
    puts "eco swap: [dict size $slew_drivers] drivers of pins over the slew limit, $slew_swaps swapped"
    puts "eco swap: after (wires of swapped cells' nets estimated from the global route)"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -violators

    set swaps [open $swaps_file w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { error "the swaps added $name" }
        set new [[$inst getMaster] getName]
        if {$new ne [dict get $before $name]} { puts $swaps [list $name $new]; incr count }
    }
    close $swaps
    if {[llength [$block getInsts]] != [dict size $before]} { error "the swaps removed cells" }
    puts "eco swap: $count cells to swap"
} else {
    read_db $block_db
    set block [ord::get_db_block]
    rename_clock_cells $block
    set swaps [open $swaps_file]
    set count 0
    while {[gets $swaps line] >= 0} {
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "no cell $name or master $master_name" }
        set old [$inst getMaster]
        if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "$name would change outline from [$old getName] to $master_name"
        }
        $inst swapMaster $master
        incr count
    }
    close $swaps
    puts "eco swap: $count cells swapped to another threshold"
    if {![design_is_routed]} { error "the swaps left nets without wires" }
    write_db $build/9_swap.odb
}
