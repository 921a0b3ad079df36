source flow/top/libraries.tcl
source flow/top/report.tcl
read_slice_corners {SS FF}
set mode $::env(ECO_MODE)
set source_db $build/[dict get {clock 9_route shift 9_eco_clock func 9_eco_shift} $mode].odb
read_db $source_db
set block [ord::get_db_block]
set reports $build/reports

if {$mode eq "clock"} {
    # Verilog and SPEF keep nets and instances in one name space, and the clock tree stage gave some
    # buffers the name of another buffer's net (south_tree16168 is both). Read back from the SPEF,
    # such a net's nodes were taken for pins of the buffer (STA-1652), and 87 clock nets lost their
    # wires in the ECO's timing. Those buffers are renamed before the first extraction, as the final
    # stage renames them.
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            $inst rename ${name}_cell
            incr renamed
        }
    }
    puts "eco clock: renamed $renamed instances that shared a net's name"
    set source_db $build/eco_clock_input.odb
    write_db $source_db
}
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

# Extracted parasitics for both corners, read back from the SPEF, as the final stage reads them.
# Extraction rewrites every routed wire of the database in place and drops most of the router's
# patches, and a router that later reads those wires takes them for broken (thousands of markers in
# the first pass and signal 11 in a trial on the stock gcd, none with the extraction left out). So
# the parasitics come from a session of their own on the database as written, and no round extracts.
proc extracted_timing {name database} {
    global build
    set ::env(ECO_EXTRACT_DB) $database
    set ::env(ECO_EXTRACT_SPEF) $build/eco_$name.spef
    exec openroad -no_init -no_splash -exit flow/top/eco_extract.tcl > $build/logs/eco_extract_$name.log 2>@1
    read_routed_spef $build/eco_$name.spef
}
proc read_routed_spef {spef} {
    foreach corner {SS FF} { read_spef -corner $corner $spef }
}

# Each net's pins, to find the nets that a repair changed. A pin counts by its cell, its master, its
# place and its orientation: a resized cell keeps its name and place, but its pins' shapes change, so
# the old wires no longer reach them. Without the master here, the first ECO on the routed top kept
# the wires of the cells that timing repair had resized; the router then found 753 nets broken
# (checkConnectivity) and ended on signal 11.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

# A repair round. Cells that were placed before it and keep their master are locked while the new
# and resized ones are legalised, and every net whose pins changed or moved loses its wires, so that
# the router draws it again. Cells are found again by name after the repairs, since timing repair
# may remove buffers, whose handles then point at nothing.
proc eco_round {name repairs} {
    set block [ord::get_db_block]
    set before [net_pins]
    set masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    global_route -start_incremental
    uplevel #0 $repairs
    set locked {}
    dict for {inst_name master} $masters {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco $name: [expr {[dict size $masters] - [llength $locked]}] placed cells resized or removed"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set after [net_pins]
    set changed 0
    dict for {net_name pins} $after {
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    global_route -end_incremental
    puts "eco $name: $changed nets to route again"
    return $changed
}

# LONG REPAIR LEGS
# Timing here reads the routed SPEF with no parasitics estimate, so a net that repair_design creates has
# no wire load, and a BUFx2 looks strong enough for any length (the ECO of 36043bd left one 178 um from
# its load at 518 ps). A new buffer whose output reaches further than the limit takes the given cell
# and a second one halfway to its loads, moved into the nearer channel if that point lies over a slice.
proc slice_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "wb_slice"} { lappend boxes [$inst getBBox] }
    }
    return $boxes
}

proc into_channel {x y} {
    set half_channel [ord::microns_to_dbu 5.0]
    foreach box [slice_boxes] {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        if {$x - [$box xMin] < [$box xMax] - $x} {
            return [list [expr {[$box xMin] - $half_channel}] $y]
        }
        return [list [expr {[$box xMax] + $half_channel}] $y]
    }
    return [list $x $y]
}

proc timer_pins {iterms} {
    lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}

proc stretch_repeaters {before limit cell} {
    set stretched 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] found x0 y0
        set loads {}
        set far 0
        set sum_x 0
        set sum_y 0
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] found x y
            set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend loads $iterm
        }
        if {[llength $loads] == 0 || [ord::dbu_to_microns $far] <= $limit} continue
        replace_cell [get_cells [$inst getName]] $cell
        set count [llength $loads]
        lassign [into_channel [expr {($x0 + $sum_x / $count) / 2}] [expr {($y0 + $sum_y / $count) / 2}]] x y
        insert_buffer -buffer_cell $cell -load_pins [timer_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name repeater -net_name repeater
        puts [format "eco repeaters: %s to %s, %.1f um to its farthest load, a second one at (%.1f, %.1f)" \
            [$inst getName] $cell [ord::dbu_to_microns $far] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr stretched
    }
    puts "eco repeaters: $stretched repair buffers with long outputs"
}

# SLOW NETS
# repair_design buffers a net by its own wire estimate, so a net that reads slow only on its routed wires
# is left as it is. Crossbar select net9025 read 315 ps at its loads on the first route of 01fb4c5,
# from a BUFx16f 95 um away, and 345.6 ps after the second route. Every net still over the bound after
# repair_design gets a buffer halfway from its driver to its loads.
proc slow_net_repeaters {bound limit cell} {
    set_max_transition $bound [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $limit [current_design]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco slow nets: $name is a port or was not found, and is left"
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
        lassign [[$net getFirstOutput] getAvgXY] found x0 y0
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend loads $iterm
        }
        if {[llength $loads] == 0} continue
        set count [llength $loads]
        lassign [into_channel [expr {($x0 + $sum_x / $count) / 2}] [expr {($y0 + $sum_y / $count) / 2}]] x y
        insert_buffer -buffer_cell $cell -load_pins [timer_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name repeater -net_name repeater
        puts [format "eco slow nets: %s, %d loads, a buffer at (%.1f, %.1f)" [$net getName] $count \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts "eco slow nets: [dict size $nets] nets over $bound ps after repair"
}

# CLOCK LEAVES
# The clock tree stage works to the Liberty's 320 ps, and a few leaves that reach registers scattered
# in the band beside the slices gave them up to 83 ps at TT against the specification's 60 ps. Their
# wire dominates, so a larger leaf buffer takes off only 4 ps. Register clock pins over the bound at
# the slow corner get a clock buffer beside them, one for each group within 20 um.
proc corner_slew {pin corner} {
    sta::redirect_string_begin
    catch { report_slews -corner $corner $pin }
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach {match value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] { set worst [expr {max($worst, $value)}] }
    return $worst
}

proc clock_pins_over {bound corner} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[corner_slew $pin $corner] > $bound} { dict lappend over [$net getName] $iterm }
        }
    }
    return $over
}

proc split_clock_leaves {over cell} {
    set added 0
    set reach [ord::microns_to_dbu 20.0]
    dict for {net_name iterms} $over {
        set groups {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] group_x group_y members
                if {abs($x - $group_x) + abs($y - $group_y) > $reach} continue
                lappend members $iterm
                lset groups $i [list $group_x $group_y $members]
                set placed 1
                break
            }
            if {!$placed} { lappend groups [list $x $y [list $iterm]] }
        }
        foreach group $groups {
            lassign $group x y members
            insert_buffer -buffer_cell $cell -load_pins [timer_pins $members] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_split -net_name clock_split
            incr added
        }
        puts "eco clock: $net_name, [llength $iterms] register pins over the bound, [llength $groups] buffers"
    }
    puts "eco clock: $added clock buffers added"
}

# EARLY CLOCK LEAVES
# The clock tree stage balances its trees on placement estimates, and the routed wires move them
# apart. On the final database of 0ac5730 the top's registers spread over 105.5 ps at SS (73.6 ps
# at global route): the south tree came 43 to 58 ps early, and a leaf of the register tree 63 ps
# early, whose fabric port 0 registers then missed setup by 28.8 ps. A leaf whose earliest register
# is more than the bound before the top's mean, on the routed parasitics, gets delay buffers ahead
# of its driver, up to the target before the mean and no further than the allowance after it.
# A buffer smaller than the driver unloads the parent, and on a clock tree database the other
# leaves on it then came up to 3 ps earlier. The registers also launch paths, and on the routed
# database of 8434897 the delayed configuration registers' paths into slice 7 and isolation
# register 3's paths to the DFI outputs then failed by up to 70 ps, so a leaf is delayed by no
# more than the worst setup slack of the paths that it launches, less 5 ps.
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# Earliest and latest SS arrival of the top's registers on each leaf, by the leaf's driver, the worst
# setup slack of the paths that they launch, and the mean
proc leaf_arrivals {} {
    lassign [::clock_arrival::measure ctl_clk] name arrivals means
    set mean [sta::time_sta_ui [dict get $means SS]]
    set leaves {}
    set launch {}
    dict for {pin times} $arrivals {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_name [[$driver getInst] getName]
        set arrival [sta::time_sta_ui [dict get $times SS]]
        dict lappend leaves $driver_name $arrival
        if {$arrival > $mean - 10.0} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set slack [get_property [timer_pins [list $output]] slack_max]
            if {![string is double -strict $slack]} continue
            if {![dict exists $launch $driver_name] || $slack < [dict get $launch $driver_name]} {
                dict set launch $driver_name $slack
            }
        }
    }
    set leaves [dict map {name times} $leaves {
        list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] \
            [expr {[dict exists $launch $name] ? [dict get $launch $name] : 1e6}]
    }]
    return [list $mean $leaves]
}

proc raise_leaves_once {bound target allowance step cell} {
    set block [ord::get_db_block]
    lassign [leaf_arrivals] mean leaves
    set raised {}
    set added 0
    dict for {driver_name figures} $leaves {
        lassign $figures earliest latest count launch_slack
        if {$earliest >= $mean - $bound} continue
        set wanted [expr {min($mean - $target - $earliest, $mean + $allowance - $latest)}]
        set buffers [expr {min(int(round($wanted / $step)), int(floor(($launch_slack - 5.0) / $step)))}]
        set driver [$block findInst $driver_name]
        set input [clock_input $driver]
        if {$buffers < 1 || $input eq "NULL"} {
            puts [format "eco clock leaves: %s, %d registers at %.1f to %.1f ps, launch slack %.1f ps, left" \
                $driver_name $count $earliest $latest $launch_slack]
            continue
        }
        # A delay buffer of the driver's own size keeps the parent's load, and the other leaves' arrivals
        set master [[$driver getMaster] getName]
        set delay_cell [expr {[string match BUF* $master] ? $master : $cell}]
        lassign [$driver getLocation] x y
        set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set loads [timer_pins [list $input]]
        for {set i 0} {$i < $buffers} {incr i} {
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $point \
                -buffer_name clock_delay -net_name clock_delay]
            set loads [list [get_pins [get_full_name $buffer]/A]]
        }
        dict set raised $driver_name [list $earliest $latest $count $buffers]
        incr added $buffers
    }

    # The new arrivals, with no wire on the delay buffers' nets
    lassign [leaf_arrivals] new_mean new_leaves
    dict for {driver_name figures} $raised {
        lassign $figures earliest latest count buffers
        lassign [dict get $new_leaves $driver_name] new_earliest new_latest
        puts [format "eco clock leaves: %s, %d registers at %.1f to %.1f ps, %d delay buffers, now %.1f to %.1f ps" \
            $driver_name $count $earliest $latest $buffers $new_earliest $new_latest]
    }
    set all_earliest [tcl::mathfunc::min {*}[lmap {name figures} $new_leaves {lindex $figures 0}]]
    set all_latest [tcl::mathfunc::max {*}[lmap {name figures} $new_leaves {lindex $figures 1}]]
    puts [format "eco clock leaves: top mean %.1f ps at SS, %d leaves raised with %d buffers, registers now %.1f to %.1f ps, mean %.1f ps" \
        $mean [dict size $raised] $added $all_earliest $all_latest $new_mean]
    return $added
}

# One pass only. A parent net whose pins change loses its extracted parasitics in this session, so
# its other leaves read up to 18 ps early until the route, and a second pass on the routed database
# of 8434897 delayed 43 more leaves on that reading alone.
proc raise_early_leaves {bound target allowance step cell} {
    raise_leaves_once $bound $target $allowance $step $cell
}

# REPAIR
# Early clock leaves are raised first, in a session of their own, so that both later rounds repair
# hold against the new clock arrivals. Shift hold is repaired next, in a session of its own, since the two modes' port delays crashed the
# timer when read into one session. It extracts the routed wires once, and leaves its changed nets
# without wires. The functional round then reads the same parasitics (the nets that the shift round
# changed have none, so their wire load is left out of its timing), repairs slew, setup and hold on
# them, and routes the design again. The slices' views carry no slew limit, so the Liberty's limit is
# set on the design, as at global route.
set ::clock_tree_built 1
if {$mode eq "clock"} {
    read_sdc flow/top/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set repairs { raise_early_leaves 25.0 10.0 25.0 15.0 BUFx12f_ASAP7_75t_SL }
} elseif {$mode eq "func"} {
    read_sdc flow/top/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_max_fanout 24 [current_design]
    set_max_transition 320 [current_design]
    # Two nets that repair_design left at exactly 320 ps read 323 to 331 ps once routed again, so
    # it works to 288 ps here. The route of every net after the repair took up to 6.9 ps of hold
    # from paths left at +5 ps (a chain link at -1.8 ps on the final database of 0943789), so hold
    # is repaired to 10 ps.
    set repairs {
        set before_repair [instance_names]
        repair_design -slew_margin 10
        stretch_repeaters $before_repair 100.0 BUFx12f_ASAP7_75t_SL
        slow_net_repeaters 288 320 BUFx12f_ASAP7_75t_SL
        split_clock_leaves [clock_pins_over 60.0 SS] BUFx12f_ASAP7_75t_SL
        repair_timing -setup -skip_pin_swap -setup_margin 5
        repair_hold 10
    }
} else {
    read_sdc flow/top/shift.sdc
    # An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so with the shift constraints alone
    # the registers behind the 50 clock gates are untimed here, while the sign-off times them. Held at 0
    # by case analysis instead, SE lets the clock through with its enable free, as in the sign-off: on
    # the final database of 378e55a the configuration capture registers' hold then read -189.8 ps, as
    # the sign-off's shift mode did, where without it the flow found no path to them.
    set_case_analysis 0 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ ICG*"] -filter "name == SE"]

    # The functional round changes the ctl_clk tree and routes every net again after this one. On the
    # ECO of 36043bd, repaired here with a 5 ps margin, paths between the hclk and ctl_clk trees lost up
    # to 20 ps by the sign-off (-14.9 ps at FF into three configuration capture registers, -8.1 ps on
    # seven AHB read data outputs, whose budget counts from the mean of both trees), while paths within
    # one tree held. A 20 ps margin on every endpoint found 15,251 of them, most of them chain links, so
    # for this repair alone the hclk pin gets a clock of its own and paths between the two clocks get
    # more hold uncertainty. With 15 ps more, the ECO of 0ac5730 still lost 38.6 ps by the sign-off
    # (-18.6 ps at FF into two configuration capture registers), so they get 45 ps more. The chain
    # ends and AHB outputs, which lost 31 ps there (scan_out[34] at -26.0 ps), get 35 ps more hold.
    # A positive minimum output delay relaxes an output's hold check, so the margin is given as a
    # negative one.
    create_clock -name scan_hclk -period 10000 [get_ports hclk]
    set_clock_uncertainty -setup 30 [get_clocks scan_hclk]
    set_clock_uncertainty -hold 10 [get_clocks scan_hclk]
    set_clock_uncertainty -hold 55 -from [get_clocks scan_hclk] -to [get_clocks scan_clk]
    set_clock_uncertainty -hold 55 -from [get_clocks scan_clk] -to [get_clocks scan_hclk]
    set_output_delay {*}$::scan_outside -min -35 [get_ports -filter "direction == output" {scan_out* ahb_*}]
    set repairs { repair_hold 5 }
}
set_propagated_clock [all_clocks]
if {$mode eq "clock"} {
    extracted_timing clock $source_db
} elseif {$mode eq "shift"} {
    extracted_timing route $source_db
} else {
    read_routed_spef $build/eco_route.spef
}
puts "eco $mode: routed timing before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${mode}_electrical_before.rpt
set changed [eco_round $mode $repairs]

# ROUTE
# Only the functional round routes, and it routes every signal net again on the guides of the
# incremental global route. Routed beside the kept wires, with the kept nets' guides cleared, the
# changed nets did not converge on the top: the router still ripped up kept nets inside its windows,
# stopped on DRT-1231 at pins of theirs that had no access point, and on its second try had over
# 9,000 violations at 70% of its first pass.
if {$mode eq "func"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -output_maze $build/logs/eco_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    check_antennas -report_file $reports/eco_antennas.rpt
    if {![design_is_routed]} { error "some nets are left unrouted" }
    # The routed database is written before extraction, which drops the router's patches: written
    # after it, the database of 898b747 kept none of the 151,721 patches that the first route has,
    # and the sign-off's DRC found 62,256 markers of V1.M2.EN.2 (enclosure of V1 by M2) and 603 and
    # 4,535 of M2 and M3 corner spacing in a fifth of its windows.
    write_db $build/9_eco.odb
    extracted_timing func $build/9_eco.odb
    puts "eco func: routed timing after repair"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_func_electrical_after.rpt
}

if {$mode eq "clock"} {
    puts "eco clock: clock arrivals after the delay buffers, without wires on their nets"
    report_stage eco_clock {SS FF}
    write_db $build/9_eco_clock.odb
}
if {$mode eq "shift"} { write_db $build/9_eco_shift.odb }
