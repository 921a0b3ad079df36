source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/slice/report.tcl
read_corners {SS FF}
read_db $build/6_detail_place.odb
read_sdc flow/slice/func.sdc
unset_case_analysis [get_ports scan_en]
set_cell_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off the net here and hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}

# CLOCK TREE
# SLVT buffers keep the insertion near 260 ps at SS, where LVT gave 300.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# LEAF NETS
# Only nets of the free-running tree may take a macro, so the search stops at the group clock gates.
set leaf_nets {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flop 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
            set drives_flop 1
        } elseif {[$master getType] eq "CORE"} {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    if {$drives_flop} { lappend leaf_nets $net }
}

# Each macro clock pin goes to the nearest leaf buffer that has no macro yet, which keeps the
# 25 fF pins from piling onto one net.
set taken {}
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach net $leaf_nets {
        if {$net in $taken} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} break
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    lappend taken $best
    puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold is repaired with a margin at both corners, because the slice is timed again in the cluster
# with its neighbours' parasitics and the register file inputs need about 50 ps of hold.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_stage cts {SS FF}

write_db $build/7_cts.odb
