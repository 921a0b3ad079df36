source flow/top/libraries.tcl
source flow/top/report.tcl
read_slice_corners {SS FF}
read_db $build/7_shift_hold.odb
set ::clock_tree_built 1
read_sdc flow/top/func.sdc
# Scan enable and test mode are left free in the flow, so that their nets are buffered and the shift
# paths are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 carries the cells' pin access. With 0.25 on every layer the global route left 600 of the 1,460
# east-west wires across the crossbar's region on M2, about half of its tracks there, and the detailed
# router then left 2,214 M2 end-of-line keep-out violations in that region, where the cells fill only
# a third of the area. So M2 keeps more room over the crossbar, and the upper layers, M6 at under half of
# its tracks there and M7 almost unused, take less reserve. A reserve of 0.6 on M2 and 0.45 on M3
# everywhere did not converge (29 rounds of overflow repair in an hour), since FastRoute counts the
# pins' own access on M2.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
# The crossbar's region is gone after detailed placement, so its extent is taken from its cells,
# from the 2nd to the 98th percentile in each direction: a few of its cells sit by the ports.
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_crossbar/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {int(0.02 * [llength $xs])}]
set high [expr {int(0.98 * [llength $xs])}]
set crossbar_box [lmap value [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] \
    {ord::dbu_to_microns $value}]
puts "crossbar cells within $crossbar_box um"
set_global_routing_region_adjustment $crossbar_box -layer M2 -adjustment 0.45
set reports $build/reports

# CLOCK LEAF STRAYS
# The tree builder left a few registers on a leaf up to 112 um from its buffer, and one such leaf
# (crossbar output 3, row_q[4] 73 um away) took 121 ps of clock slew at TT in the first whole sign-off
# run. Each register more than 45 um from its leaf buffer moves to the nearest leaf of the same tree
# that has room, where that buffer is at most half as far.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves $root [list $net {*}[[$driver getInst] getLocation]]
}
set moved 0
dict for {root nets} $leaves {
    foreach entry $nets {
        lassign $entry net x0 y0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance <= [ord::microns_to_dbu 45]} continue
            set best ""
            set best_distance [expr {$distance / 2}]
            foreach other $nets {
                lassign $other other_net x1 y1
                set other_distance [expr {abs($x - $x1) + abs($y - $y1)}]
                if {$other_distance < $best_distance && [llength [$other_net getITerms]] < 24} {
                    set best $other_net
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} continue
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "clock leaf: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
                [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
}
puts "clock leaf: $moved registers moved"

# HOLD REPAIR
# Hold is repaired with the global route's margin before routing. With parasitics from global
# routing, hold repair routed the changed nets again after every buffer (updateDirtyRoutes under
# makeHoldDelay), and 2,320 endpoints ran for over 45 minutes; on placement parasitics after the
# global route, the detailed placement of its buffers inside an incremental route crashed
# (signal 11 in GlobalRouter::addDirtyNet). Hold paths are short, so placement parasitics serve.
estimate_parasitics -placement
repair_hold 10
detailed_placement

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# SLICE BRANCH BALANCE
# The clock tree stage balances the slices against the top's registers on placement estimates. On the
# global route's parasitics the top's tree came out later, and its registers' mean stood 36.8 ps after
# the slices' registers at SS, which alone took the cluster skew to 112.6 ps. Delay buffers go ahead of
# the slice trunk, beside the root, until the two means are within half a buffer's delay.
proc slice_trunk_head {} {
    set block [ord::get_db_block]
    set gate [[[[[lindex [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wb_slice"} continue
        set inst
    }] 0] findITerm ctl_clk] getNet] getFirstOutput] getInst]
    set root_net [[$block findBTerm ctl_clk] getNet]
    set root_buffer [[lindex [lmap iterm [$root_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getInst]
    set root_output [[$root_buffer findITerm Y] getNet]
    set pin [$gate findITerm CLK]
    while {[$pin getNet] ne $root_output} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} { error "the slice clock gate [$gate getName] is not below the clock root" }
        set pin [[$driver getInst] findITerm A]
        if {$pin eq "NULL"} { error "the slice clock path meets [[$driver getInst] getName], which is no buffer" }
    }
    return $pin
}

proc slice_lag {} {
    estimate_parasitics -global_routing
    set figures [clock_figures SS]
    return [expr {[dict get $figures top_mean] - [dict get $figures slice_mean]}]
}

proc delay_slices {count} {
    set head [slice_trunk_head]
    lassign [[$head getInst] getLocation] x y
    set pins [list [get_pins [[$head getInst] getName]/A]]
    global_route -start_incremental
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name slice_delay -net_name slice_delay_net]
        set pins [list [get_pins [get_full_name $buffer]/A]]
    }
    detailed_placement
    global_route -end_incremental
}

set first [slice_lag]
if {$first > 0} {
    delay_slices 1
    set left [slice_lag]
    set step [expr {$first - $left}]
    if {$step <= 0} { error "a delay buffer ahead of the slices made them no later ($first ps, then $left ps)" }
    set count [expr {round($left / $step)}]
    if {$count > 0} {
        delay_slices $count
        set left [slice_lag]
    }
    puts [format "slice branch: top %.1f ps late at SS, %d delay buffers of %.1f ps, %+.1f ps left" \
        $first [expr {$count + 1}] $step $left]
} else {
    puts [format "slice branch: top %.1f ps early at SS, no delay" [expr {-$first}]]
}

# ELECTRICAL REPAIR
# The slices' views carry no slew limit, so the Liberty's 320 ps and the fanout bound of detailed
# placement are set on the design here too. Without them the global route left the scan input nets
# to slice 7, which the router takes round the slices, at 635 ps of slew (-88 ps of setup at SS).
# The routed wires then gave 178 pins over 320 ps at SS, so the repair keeps a 10% margin.
set_max_fanout 24 [current_design]
set_max_transition 320 [current_design]
estimate_parasitics -global_routing
set before_repair [instance_names]
repair_design -slew_margin 10
global_route -start_incremental
lift_off_slices $before_repair
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# TIMING REPAIR
# The setup margin covers the step from the global-route estimate to extracted parasitics, as in the
# slice.
estimate_parasitics -global_routing
set before_repair [instance_names]
repair_timing -setup -skip_pin_swap -setup_margin 25
global_route -start_incremental
lift_off_slices $before_repair
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# HOLD ON THE ROUTE'S PARASITICS
# The repair at the stage's start, on placement parasitics, left the crossbar's chain inputs 25.6 ps
# short at FF once the route was estimated. About a hundred endpoints are left by then, and a second
# repair on the global route's parasitics takes two minutes, where with 2,320 it had run for over 45.
estimate_parasitics -global_routing
repair_hold 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold.rpt
check_placement -verbose

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $reports/global_route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_stage global_route {SS FF}

write_db $build/8_global_route.odb
